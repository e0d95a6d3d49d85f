// Survivor read check, bound into the top level for RTL runs of the testbench

module survivor_read_check (
  input logic       clk,
  input logic       rst_q,

  input logic       issue,
  input logic [7:0] issue_stream,
  input logic       issue_coded,
  input logic [5:0] issue_pos,
  input logic [1:0] issue_steps,

  input logic       write_valid,
  input logic [9:0] write_addr,

  input logic       job_start,
  input logic       job_coded,
  input logic [5:0] job_pos,
  input logic [6:0] job_walk,

  input logic       read_grant,
  input logic [9:0] read_addr
);

  localparam int Depth = 16;

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // Bits of a stream's four words, word w at 128 * w
  function automatic logic [511:0] burst_bits(input logic coded, input logic [5:0] pos, input logic [1:0] steps);
    logic [511:0] bits;
    logic [5:0]   step;
    bits = '0;
    if (coded) begin
      for (int offset = 0; offset < int'(steps); offset++) begin
        step = pos + 6'(offset);
        bits[8*step +: 8] = 8'hff;
      end
    end else begin
      for (int offset = 0; offset < 4; offset++) begin
        step = pos + 6'(offset);
        bits[16*step[4:0] +: 16] = 16'hffff;
      end
    end
    return bits;
  endfunction

  // The walk starts at pos - 1 and goes back walk steps
  function automatic logic [511:0] walk_bits(input logic coded, input logic [5:0] pos, input logic [6:0] walk);
    logic [511:0] bits;
    logic [5:0]   step;
    bits = '0;
    for (int back = 1; back <= int'(walk); back++) begin
      step = pos - 6'(back);
      if (coded) begin
        bits[8*step +: 8] = 8'hff;
      end else begin
        bits[16*step[4:0] +: 16] = 16'hffff;
      end
    end
    return bits;
  endfunction

  function automatic logic [1:0] first_word(input logic [511:0] bits);
    for (int word = 0; word < 4; word++) begin
      if (bits[128*word +: 128] != '0) begin
        return 2'(word);
      end
    end
    return 2'd0;
  endfunction

  // Bursts whose merge is not yet written, oldest first. A burst counts from
  // its issue, so a read before its merge is even offered is caught too.
  logic [7:0]   pending_stream [Depth];
  logic [511:0] pending_bits [Depth];
  int unsigned  pending_serial [Depth];
  int           pending_count = 0;
  int unsigned  issued = 0;

  // Steps that the current traceback walks, and the bursts issued before it
  logic [511:0] job_bits;
  int unsigned  job_serial;

  logic         stores;

  // A coded burst that only stages its code bit has nothing to merge
  assign stores = !issue_coded || issue_steps != 2'd0;

  always @(posedge clk) begin
    if (!rst_q) begin
      pending_count = 0;
    end else if (reset_seen) begin
      if (job_start) begin
        job_bits   = walk_bits(job_coded, job_pos, job_walk);
        job_serial = issued;
      end

      if (write_valid) begin
        if (pending_count == 0 || write_addr != {pending_stream[0], first_word(pending_bits[0])}) begin
          $error("survivor read: the merge write to address %0d belongs to no burst outstanding", write_addr);
        end else begin
          for (int entry = 0; entry < Depth - 1; entry++) begin
            pending_stream[entry] = pending_stream[entry + 1];
            pending_bits[entry]   = pending_bits[entry + 1];
            pending_serial[entry] = pending_serial[entry + 1];
          end
          pending_count--;
        end
      end

      if (issue && stores) begin
        if (pending_count == Depth) begin
          $error("survivor read: more than %0d bursts wait for their merge", Depth);
        end else begin
          pending_stream[pending_count] = issue_stream;
          pending_bits[pending_count]   = burst_bits(issue_coded, issue_pos, issue_steps);
          pending_serial[pending_count] = issued;
          pending_count++;
        end
        issued++;
      end
    end
  end

  // Sampled on the falling edge, where the grant has settled. Bursts issued
  // after the job started are not part of its walk, so they are left out.
  always @(negedge clk) begin
    if (reset_seen && rst_q && read_grant) begin
      for (int entry = 0; entry < pending_count; entry++) begin
        if (pending_stream[entry] == read_addr[9:2] && pending_serial[entry] < job_serial
            && (pending_bits[entry][128*read_addr[1:0] +: 128] & job_bits[128*read_addr[1:0] +: 128]) != '0) begin
          $error("survivor read: a traceback reads word %0d of stream %0d before its merge is written",
                 read_addr[1:0], read_addr[9:2]);
        end
      end
    end
  end

endmodule

bind oahu_mlse survivor_read_check u_survivor_read_check (
  .clk          (clk_core),
  .rst_q        (u_scheduler.rst_q),
  .issue        (u_scheduler.issue),
  .issue_stream (u_scheduler.desc_stream),
  .issue_coded  (u_scheduler.head_coded),
  .issue_pos    (u_scheduler.pos_start),
  .issue_steps  (u_scheduler.code_steps),
  .write_valid  (u_survivor.write_valid),
  .write_addr   (u_survivor.write_addr),
  .job_start    (tb_valid & tb_ready),
  .job_coded    (tb_code),
  .job_pos      (tb_pos),
  .job_walk     (tb_walk),
  .read_grant   (tb_read_grant),
  .read_addr    (tb_read_addr)
);
