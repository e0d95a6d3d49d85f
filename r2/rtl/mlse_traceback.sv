// Traceback engine and output FIFO
//
// A job reads the stream's four survivor words, then walks back one step a
// cycle from the start state, and finally writes its beats into the output
// FIFO. The decisions of the next step are selected from the words one cycle
// ahead of the walk, so the walk loop itself is a 16-to-1 bit select and the
// predecessor logic. Emitted bits land in a register at their place counted
// from the oldest, so each beat is a fixed slice of it.

module mlse_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         tb_valid,
  output logic         tb_ready,
  input  logic [7:0]   tb_stream,
  input  logic [1:0]   tb_mode,
  input  logic         tb_code,
  input  logic [3:0]   tb_state,
  input  logic [5:0]   tb_pos,
  input  logic [6:0]   tb_walk,
  input  logic [6:0]   tb_emit,
  input  logic         tb_first,
  input  logic         tb_last,
  output logic         tb_read_done,
  output logic [7:0]   tb_read_stream,

  output logic         tb_read,
  output logic [9:0]   tb_read_addr,
  input  logic         tb_read_grant,
  input  logic         sv_read_valid,
  input  logic [127:0] sv_read_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic [7:0]   out_stream,
  output logic [1:0]   out_mode,
  output logic [4:0]   out_count,
  output logic         out_start,
  output logic         out_last,
  output logic         out_full,

  output logic         busy
);

  localparam int Depth = 8;

  typedef enum logic [2:0] {
    Idle,
    Read,
    Prepare,
    Walk,
    Emit
  } phase_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  phase_t       phase;
  logic         start_job;
  logic [3:0]   fifo_count;
  logic [7:0]   job_stream;
  logic [1:0]   job_mode;
  logic         job_code;
  logic         job_first;
  logic         job_last;
  logic [6:0]   job_emit;
  logic [1:0]   last_beat;
  logic [6:0]   remaining;
  logic [5:0]   step;
  logic [3:0]   state;
  logic [1:0]   request_word;
  logic [1:0]   return_word;
  logic [127:0] words [4];
  logic [15:0]  step_decisions;
  logic [63:0]  bits;
  logic [1:0]   beat;
  logic [6:0]   emit_left;

  // A job can need four beats, so the FIFO must have room for four.
  assign tb_ready  = phase == Idle && fifo_count <= 4'(Depth - 4);
  assign out_full  = fifo_count > 4'(Depth - 4);
  assign start_job = tb_valid & tb_ready;

  // Job fields
  always_ff @(posedge clk) begin
    if (start_job) begin
      job_stream <= tb_stream;
      job_mode   <= tb_mode;
      job_code   <= tb_code;
      job_first  <= tb_first;
      job_last   <= tb_last;
      job_emit   <= tb_emit;
      last_beat  <= tb_emit == 7'd0 ? 2'd0 : 2'((tb_emit - 7'd1) >> 4);
    end
  end

  assign tb_read_stream = job_stream;

  // Survivor reads
  logic read_sent;

  assign tb_read      = phase == Read && !read_sent;
  assign tb_read_addr = {job_stream, request_word};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_sent    <= 1'b0;
      request_word <= 2'd0;
      return_word  <= 2'd0;
    end else if (start_job) begin
      read_sent    <= 1'b0;
      request_word <= 2'd0;
      return_word  <= 2'd0;
    end else begin
      if (tb_read && tb_read_grant) begin
        request_word <= request_word + 2'd1;
        read_sent    <= request_word == 2'd3;
      end
      if (sv_read_valid) begin
        return_word <= return_word + 2'd1;
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic word_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (sv_read_valid && return_word == 2'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= sv_read_data;
    end

    assign words[word] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tb_read_done <= 1'b0;
    end else begin
      tb_read_done <= sv_read_valid && return_word == 2'd3;
    end
  end

  // Decisions of one step, one cycle ahead of the walk
  logic [511:0] decisions;
  logic [15:0]  step_select;

  assign decisions = {words[3], words[2], words[1], words[0]};

  always_comb begin
    if (job_code) begin
      step_select = {8'd0, decisions[8*step +: 8]};
    end else begin
      step_select = decisions[16*step[4:0] +: 16];
    end
  end

  // Walk
  logic decision;
  logic bit_out;
  logic [3:0] predecessor;

  assign decision = step_decisions[state];
  assign bit_out  = job_code ? state[2] : state[1];

  always_comb begin
    if (job_code) begin
      predecessor = {1'b0, state[1:0], decision};
    end else if (decision) begin
      predecessor = {state[3:2] - 2'd1, decision, state[1]};
    end else begin
      predecessor = {state[3:2] + 2'd1, decision, state[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (start_job) begin
      state     <= tb_state;
      step      <= tb_pos - 6'd1;
      remaining <= tb_walk;
    end else if (phase == Prepare || phase == Walk) begin
      step_decisions <= step_select;
      step           <= step - 6'd1;
      if (phase == Walk) begin
        state     <= predecessor;
        remaining <= remaining - 7'd1;
      end
    end
  end

  // Emitted bits, oldest in bit 0
  logic [5:0] bit_place;

  assign bit_place = 6'(remaining - 7'd1);

  always_ff @(posedge clk) begin
    if (start_job) begin
      bits <= '0;
    end else if (phase == Walk && remaining <= job_emit) begin
      bits[bit_place] <= bit_out;
    end
  end

  // Beats
  logic [4:0] beat_count;
  logic       push;

  assign beat_count = emit_left >= 7'd16 ? 5'd16 : 5'(emit_left);
  assign push       = phase == Emit;

  always_ff @(posedge clk) begin
    if (start_job) begin
      beat      <= 2'd0;
      emit_left <= tb_emit;
    end else if (push) begin
      beat      <= beat + 2'd1;
      emit_left <= emit_left - 7'(beat_count);
    end
  end

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase <= Idle;
    end else begin
      case (phase)
        Idle:    if (start_job) phase <= Read;
        Read:    if (sv_read_valid && return_word == 2'd3) phase <= Prepare;
        Prepare: phase <= remaining != 7'd0 ? Walk : job_emit != 7'd0 || job_last ? Emit : Idle;
        Walk:    if (remaining == 7'd1) phase <= Emit;
        Emit:    if (beat == last_beat) phase <= Idle;
        default: phase <= Idle;
      endcase
    end
  end

  // Output FIFO
  localparam int EntryWidth = 33;

  logic [EntryWidth-1:0] entries [Depth];
  logic [EntryWidth-1:0] push_entry;
  logic [EntryWidth-1:0] head_entry;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  pop;

  assign push_entry = {job_last && beat == last_beat,
                       job_first && beat == 2'd0,
                       beat_count,
                       job_mode,
                       job_stream,
                       bits[16*beat +: 16]};

  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic entry_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [EntryWidth-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entries[entry] = stored;
  end

  assign head_entry = entries[read_pointer];
  assign pop        = fifo_count != 4'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_last, out_start, out_count, out_mode, out_stream, out_data} <= head_entry;
    end
  end

  always_ff @(posedge clk) begin
    busy <= phase != Idle || fifo_count != 4'd0 || out_valid;
  end

endmodule
