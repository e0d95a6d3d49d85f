// Survivor read check of release 2.0, bound into the top level for RTL runs of the testbench
//
// A burst's decision merge comes before its traceback request, and a burst
// starts only when no traceback of its stream waits to read, so the merge
// write of every burst must land before any traceback of its stream is
// accepted after the burst's issue. Whether a coded burst merges at all
// depends on its block state, so the check does not predict it. A merge
// write is taken as the merge of its stream's latest burst, and it is
// judged against the tracebacks of that stream accepted since the issue.

module survivor_read_check_r2 (
  input logic       clk,
  input logic       rst_q,

  input logic       issue,
  input logic [7:0] issue_stream,

  input logic       context_write,
  input logic [7:0] context_address,

  input logic       write_valid,
  input logic [9:0] write_addr,

  input logic       job_accept,
  input logic [7:0] job_stream,

  input logic       read_grant,
  input logic [9:0] read_addr,
  input logic       read_done,
  input logic [7:0] read_stream
);

  localparam int Streams = 256;

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // Per stream, since its latest issue
  int unsigned issue_cycle [Streams];
  logic        issued [Streams];
  logic        merged [Streams];
  int          write_backs [Streams];
  int unsigned accept_cycle [Streams];
  int unsigned read_cycle [Streams];
  logic [1:0]  read_word [Streams];

  // The traceback in its read phase
  logic        job_active;
  logic [7:0]  active_stream;
  int unsigned active_accept;

  int unsigned cycle;
  int unsigned issues;
  int unsigned merges;
  int unsigned jobs;
  int unsigned reads;

  initial begin
    for (int s = 0; s < Streams; s++) begin
      issued[s]       = 1'b0;
      merged[s]       = 1'b0;
      write_backs[s]  = 0;
      accept_cycle[s] = 0;
      read_cycle[s]   = 0;
    end
    job_active = 1'b0;
    cycle  = 0;
    issues = 0;
    merges = 0;
    jobs   = 0;
    reads  = 0;
  end

  // Sampled on the falling edge, where every strobe of the cycle has settled.
  // Cycles count from 1 after the reset, so 0 means none.
  always @(negedge clk) begin
    if (reset_seen && !rst_q) begin
      for (int s = 0; s < Streams; s++) begin
        issued[s]       = 1'b0;
        merged[s]       = 1'b0;
        write_backs[s]  = 0;
        accept_cycle[s] = 0;
        read_cycle[s]   = 0;
      end
      job_active = 1'b0;
    end else if (reset_seen) begin
      cycle++;

      // Merge writes
      if (write_valid) begin
        merges++;
        if (!issued[write_addr[9:2]] || merged[write_addr[9:2]]) begin
          $error("survivor read: the merge write to address %0d in cycle %0d belongs to no burst outstanding",
                 write_addr, cycle);
        end else if (read_cycle[write_addr[9:2]] != 0) begin
          $error("survivor read: a traceback reads word %0d of stream %0d in cycle %0d before its merge is written (burst issued in cycle %0d, word %0d written in cycle %0d)",
                 read_word[write_addr[9:2]], write_addr[9:2], read_cycle[write_addr[9:2]],
                 issue_cycle[write_addr[9:2]], write_addr[1:0], cycle);
        end else if (accept_cycle[write_addr[9:2]] != 0) begin
          $error("survivor read: stream %0d's merge of the burst issued in cycle %0d is written in cycle %0d, after a traceback of the stream was accepted in cycle %0d",
                 write_addr[9:2], issue_cycle[write_addr[9:2]], cycle, accept_cycle[write_addr[9:2]]);
        end
        merged[write_addr[9:2]] = 1'b1;
      end

      // Context write-backs, one a burst in issue order
      if (context_write) begin
        if (write_backs[context_address] == 0) begin
          $error("survivor read: the context write-back of stream %0d in cycle %0d belongs to no burst",
                 context_address, cycle);
        end else begin
          write_backs[context_address]--;
        end
      end

      // Survivor reads, all of the job in its read phase
      if (read_grant) begin
        reads++;
        if (!job_active || read_addr[9:2] != active_stream) begin
          $error("survivor read: a read of address %0d in cycle %0d belongs to no traceback in its read phase",
                 read_addr, cycle);
        end else if (read_cycle[read_addr[9:2]] == 0 && accept_cycle[read_addr[9:2]] != 0) begin
          read_cycle[read_addr[9:2]] = cycle;
          read_word[read_addr[9:2]]  = read_addr[1:0];
        end
      end
      if (read_done) begin
        if (!job_active || read_stream != active_stream) begin
          $error("survivor read: the reads of stream %0d end in cycle %0d with no traceback of it reading",
                 read_stream, cycle);
        end
        job_active = 1'b0;
      end

      // Traceback jobs
      if (job_accept) begin
        jobs++;
        if (job_active) begin
          $error("survivor read: a traceback of stream %0d is accepted in cycle %0d while stream %0d's is still reading",
                 job_stream, cycle, active_stream);
        end
        job_active    = 1'b1;
        active_stream = job_stream;
        active_accept = cycle;
        if (issued[job_stream] && accept_cycle[job_stream] == 0) begin
          accept_cycle[job_stream] = cycle;
        end
      end

      // Bursts: none while the stream's last burst has not written back its
      // context, or while a traceback of the stream has still to read
      if (issue) begin
        issues++;
        if (write_backs[issue_stream] != 0) begin
          $error("survivor read: a burst of stream %0d is issued in cycle %0d while its burst issued in cycle %0d has not written back its context",
                 issue_stream, cycle, issue_cycle[issue_stream]);
        end
        if (job_active && active_stream == issue_stream) begin
          $error("survivor read: a burst of stream %0d is issued in cycle %0d while its traceback accepted in cycle %0d has still to read",
                 issue_stream, cycle, active_accept);
        end
        issued[issue_stream]       = 1'b1;
        merged[issue_stream]       = 1'b0;
        issue_cycle[issue_stream]  = cycle;
        accept_cycle[issue_stream] = 0;
        read_cycle[issue_stream]   = 0;
        write_backs[issue_stream]++;
      end
    end
  end

  final begin
    $display("survivor read check: %0d issues, %0d merge writes, %0d tracebacks, %0d reads", issues, merges, jobs,
             reads);
  end

endmodule

bind oahu_mlse survivor_read_check_r2 u_survivor_read_check_r2 (
  .clk             (clk_core),
  .rst_q           (u_scheduler.rst_q),
  .issue           (u_scheduler.issue),
  .issue_stream    (u_scheduler.head_stream),
  .context_write   (u_context.write),
  .context_address (u_context.address),
  .write_valid     (u_survivor.write_valid),
  .write_addr      (u_survivor.write_addr),
  .job_accept      (tb_valid & tb_ready),
  .job_stream      (tb_stream),
  .read_grant      (tb_read_grant),
  .read_addr       (tb_read_addr),
  .read_done       (tb_read_done),
  .read_stream     (tb_read_stream)
);
