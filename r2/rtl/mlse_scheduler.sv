// Scheduler
//
// Each stream keeps the descriptors of the frames waiting in its two slots,
// oldest first, so a stream that must wait holds back only its own frames.
// Every cycle a round robin picks a stream whose oldest frame could start,
// streams with an end-of-block frame first, and the pick is checked again
// a cycle later against the stream's state as it then stands. A burst is
// issued two cycles before its c0: word 0 of the frame is read then, word 1
// one cycle later, and the context read and the datapath start follow in c0.
// The next burst may start as soon as this one leaves the lanes, so issues
// are spaced by the burst's lane occupancy. Per-stream state sits in flops,
// each stream's behind a clock gate of its own. A stream is busy from its
// issue until its context is written back and its decisions are merged, and
// a stream with a traceback pending or reading waits too. Mode changes first
// flush the old sequence through the traceback engine and then restart the
// stream with the waiting frame. A mode change with no step left to emit
// raises no flush, so it sends no beat.

module mlse_scheduler #(
  parameter int L = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // Descriptors
  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [7:0]     desc_stream,
  input  logic           desc_slot,
  input  logic [1:0]     desc_mode,
  input  logic [1:0]     desc_mark,
  input  logic [7:0]     second_stream,
  input  logic [7:0]     push_stream,
  input  logic [4:0]     desc_count,
  input  logic           push_waiting,

  output logic           slot_free,
  output logic [7:0]     slot_free_stream,
  output logic           slot_free_slot,

  output logic           fb_read,
  output logic [9:0]     fb_read_addr,

  input  logic [159:0]   enable,
  input  logic [159:0]   enable_rise,
  output logic           drop,
  output logic           busy,

  // Datapath, in c0
  output logic           burst_start,
  output logic [7:0]     burst_stream,
  output logic           burst_fresh,
  output logic           burst_code_restart,
  output logic           burst_code_a,
  output logic           burst_code_b,
  output logic [1:0]     burst_mode,
  output logic           burst_staged,
  output logic           burst_end_mark,
  output logic           burst_le_mark,
  output logic           burst_coded_mark,
  input  logic           burst_idle,

  input  logic           wb_done,
  input  logic           dec_valid,
  input  logic           dec_code,
  input  logic [15:0]    dec_word,
  input  logic           burst_done,
  input  logic [3:0]     best_state,
  input  logic [2:0]     code_best,

  // Survivor merges
  output logic           merge_valid,
  input  logic           merge_ready,
  output logic [9:0]     merge_addr,
  output logic [127:0]   merge_mask,
  output logic [127:0]   merge_data,
  input  logic           merge_done,

  // Traceback jobs
  output logic           tb_valid,
  input  logic           tb_ready,
  output logic [7:0]     tb_stream,
  output logic [1:0]     tb_mode,
  output logic           tb_code,
  output logic [3:0]     tb_state,
  output logic [5:0]     tb_pos,
  output logic [6:0]     tb_walk,
  output logic [6:0]     tb_emit,
  output logic           tb_first,
  output logic           tb_last,
  input  logic           tb_read_done,
  input  logic [7:0]     tb_read_stream,
  input  logic           out_full
);

  localparam int Streams    = 160;
  localparam int F          = 16 / L;
  localparam int CodeCycles = (L == 4) ? 2 : 1;

  localparam logic [1:0] ModeLe = 2'd0;
  localparam logic [1:0] ModeS8 = 2'd1;
  localparam logic [1:0] ModeS2 = 2'd2;

  localparam logic [1:0] MarkStart   = 2'd1;
  localparam logic [1:0] MarkEndHalf = 2'd3;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Per-stream state
  logic [Streams-1:0] valid;
  logic [1:0]         mode [Streams];
  logic [5:0]         pos [Streams];
  logic [Streams-1:0] window;
  logic [Streams-1:0] staged;
  logic [3:0]         best [Streams];
  logic [Streams-1:0] stream_busy;
  logic [Streams-1:0] periodic;
  logic [Streams-1:0] flush;
  logic [Streams-1:0] flush_end;
  logic [Streams-1:0] flush_zero;
  logic [Streams-1:0] reading;
  logic [Streams-1:0] first;
  logic [Streams-1:0] restart_code;
  logic [Streams-1:0] waiting;
  logic [Streams-1:0] end_waiting;
  logic               head_slot_of [Streams];
  logic [1:0]         head_mode_of [Streams];
  logic [1:0]         head_mark_of [Streams];

  // Round-robin helpers
  function automatic logic [8:0] lowest(input logic [Streams-1:0] request);
    logic       any [256];
    logic [7:0] index [256];
    for (int s = 0; s < 256; s++) begin
      any[s]   = 1'b0;
      index[s] = 8'(s);
    end
    for (int s = 0; s < Streams; s++) begin
      any[s] = request[s];
    end
    for (int width = 1; width < 256; width *= 2) begin
      for (int s = 0; s < 256; s += 2 * width) begin
        if (!any[s]) begin
          any[s]   = any[s + width];
          index[s] = index[s + width];
        end
      end
    end
    return {any[0], index[0]};
  endfunction

  // The first request above the stream last served, else the lowest. The
  // streams up to the last served are marked in flops when it is served, so
  // that no comparison with it is on the path. Stream 0 is never above it.
  function automatic logic [8:0] round_robin(input logic [Streams-1:0] request,
                                             input logic [Streams-1:0] behind);
    logic [8:0] after;
    after = lowest(request & ~behind & ~Streams'(1));
    return after[8] ? after : lowest(request);
  endfunction

  function automatic logic [Streams-1:0] behind_of(input logic [7:0] last);
    logic [Streams-1:0] behind;
    for (int s = 0; s < Streams; s++) begin
      behind[s] = 8'(s) <= last;
    end
    return behind;
  endfunction

  function automatic logic [Streams-1:0] decode(input logic [7:0] stream);
    logic [Streams-1:0] select;
    for (int s = 0; s < Streams; s++) begin
      select[s] = stream == 8'(s);
    end
    return select;
  endfunction

  // Queue head, one-hot
  // The ingress loads its head registers on a pop that leaves an entry
  // behind, or from the waiting push when the queue is or gets empty. The
  // one-hot copy follows the same loads here, beside the per-stream state,
  // so that only stream numbers cross from the ingress.
  logic [Streams-1:0] desc_select;
  logic               select_second;
  logic               select_push;
  logic               select_clk;

  assign select_second = desc_valid & desc_ready & desc_count != 5'd1;
  assign select_push   = push_waiting & (desc_count == 5'd0 | (desc_count == 5'd1 & desc_valid & desc_ready));

  mlse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_second | select_push),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    desc_select <= decode(select_second ? second_stream : push_stream);
  end

  // Frames set aside
  // While tracebacks can run, a queue head whose stream must wait is set
  // aside with its stream, so that it holds back only that stream's frames.
  // While the output has no room for a traceback, none can run, so heads
  // stay in arrival order and back-pressure reaches in_ready as before.
  // The pick is two cycles old when it is used, so every condition is looked
  // up again for the picked stream then.
  logic [Streams-1:0] stream_free;
  logic [Streams-1:0] ready_streams;
  logic [Streams-1:0] urgent_streams;
  logic [Streams-1:0] pick_request;
  logic               pick_urgent;
  logic [Streams-1:0] pick_behind;
  logic [8:0]         stream_pick;
  logic [7:0]         park_stream;
  logic [Streams-1:0] park_select;
  logic               parked_slot;
  logic [1:0]         parked_mode;
  logic [1:0]         parked_mark;
  logic               use_parked;
  logic               park;
  logic               head_ok;
  logic               head_take;
  logic [7:0]         head_stream;
  logic [Streams-1:0] head_select;
  logic               head_slot;
  logic [1:0]         head_mode;
  logic [1:0]         head_mark;

  assign stream_free    = ~(stream_busy | periodic | flush | reading);
  assign ready_streams  = waiting & stream_free;
  assign urgent_streams = ready_streams & end_waiting;

  always_ff @(posedge clk) begin
    pick_urgent  <= |urgent_streams;
    pick_request <= |urgent_streams ? urgent_streams : ready_streams;
  end

  assign stream_pick = round_robin(pick_request, pick_behind);

  // An end-of-block frame set aside goes ahead of the queue head, and any
  // other one when the queue is empty or the output is full. The choice is
  // made a cycle ahead from the state then, so that it comes from a flop.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      use_parked <= 1'b0;
    end else begin
      use_parked <= stream_pick[8] & (pick_urgent | ~desc_valid | out_full);
    end
  end

  always_ff @(posedge clk) begin
    park_stream <= stream_pick[7:0];
    park_select <= decode(stream_pick[7:0]);
  end

  always_comb begin
    parked_slot = 1'b0;
    parked_mode = 2'd0;
    parked_mark = 2'd0;
    for (int s = 0; s < Streams; s++) begin
      parked_slot = parked_slot | (head_slot_of[s] & park_select[s]);
      parked_mode = parked_mode | (head_mode_of[s] & {2{park_select[s]}});
      parked_mark = parked_mark | (head_mark_of[s] & {2{park_select[s]}});
    end
  end

  // A pick that has gone stale only costs a cycle
  assign head_stream = use_parked ? park_stream : desc_stream;
  assign head_select = use_parked ? park_select : desc_select;
  assign head_slot   = use_parked ? parked_slot : desc_slot;
  assign head_mode   = use_parked ? parked_mode : desc_mode;
  assign head_mark   = use_parked ? parked_mark : desc_mark;
  assign head_ok     = use_parked ? |(waiting & park_select) : desc_valid & ~|(waiting & desc_select);

  // The queue head is set aside when its stream must wait or already has a
  // frame set aside, and the output has room for a traceback.
  assign park       = ~use_parked & desc_valid & ~out_full & |((~stream_free | waiting) & desc_select);
  assign desc_ready = (head_take & ~use_parked) | park;

  logic pick_behind_clk;

  mlse_clock_gate u_pick_behind_gate (
    .clk         (clk),
    .enable      (head_take & use_parked),
    .test_enable (test_enable),
    .gated_clk   (pick_behind_clk)
  );

  always_ff @(posedge pick_behind_clk) begin
    pick_behind <= behind_of(park_stream);
  end

  // Head: a set-aside frame or the queue head
  logic       head_enabled;
  logic       head_valid;
  logic [1:0] head_old_mode;
  logic       head_coded;
  logic       big_change;
  logic       small_change;
  logic       head_pending;
  logic       need_flush;
  logic       head_free;
  logic       issued_last;
  logic [4:0] issue_wait;
  logic       inflight_full;
  logic       issue;
  logic       head_drop;
  logic       request_flush;

  // The head's stream comes one-hot, so every lookup is an and-or tree
  logic [5:0] head_pos;
  logic       head_window;
  logic       head_staged;
  logic       head_first;
  logic       head_restart;

  always_comb begin
    head_old_mode = 2'd0;
    head_pos      = 6'd0;
    for (int s = 0; s < Streams; s++) begin
      head_old_mode = head_old_mode | (mode[s] & {2{head_select[s]}});
      head_pos      = head_pos | (pos[s] & {6{head_select[s]}});
    end
  end

  assign head_enabled  = |(enable & head_select);
  assign head_valid    = |(valid & ~enable_rise & head_select);
  assign head_window   = |(window & head_select);
  assign head_staged   = |(staged & head_select);
  assign head_first    = |(first & head_select);
  assign head_restart  = |(restart_code & head_select);
  assign head_free     = ~|((stream_busy | periodic | flush | reading) & head_select);
  assign head_coded    = head_mode != ModeLe;
  assign big_change    = head_valid && ((head_mode == ModeLe) != (head_old_mode == ModeLe));
  assign small_change  = head_valid && head_coded && head_old_mode != ModeLe && head_mode != head_old_mode;
  assign head_pending  = head_window | head_pos != 6'd0;
  assign need_flush    = (big_change | small_change) & head_pending;

  // A frame of a disabled stream is dropped where its burst would start. The
  // lanes are then free, which also keeps its slot free apart from an
  // issue's.
  assign head_drop     = head_ok & ~head_enabled & head_free & issue_wait == 5'd0 & ~inflight_full;
  assign request_flush = head_ok & head_enabled & need_flush & head_free;
  assign issue         = head_ok & head_enabled & ~need_flush & head_free & issue_wait == 5'd0
                         & ~inflight_full;
  assign head_take    = issue | head_drop;

  // Burst plan of the head
  logic       fresh;
  logic       code_restart;
  logic       field_restart;
  logic [5:0] pos_start;
  logic       window_start;
  logic       staged_start;
  logic       first_start;
  logic       end_mark;
  logic [1:0] code_steps;
  logic       plan_a;
  logic       plan_b;
  logic [6:0] pos_sum;
  logic       window_next;
  logic       staged_next;
  logic       due;
  logic [4:0] lane_cycles;

  assign fresh        = ~head_valid | big_change;
  assign code_restart = fresh | small_change | (head_coded && head_mark == MarkStart) | head_restart;
  assign pos_start    = code_restart ? 6'd0 : head_pos;
  assign window_start = ~code_restart & head_window;
  assign staged_start = ~code_restart & head_staged;
  assign first_start  = code_restart | head_first;
  assign end_mark     = head_coded && head_mark[1];

  // An S = 8 start mark runs no code step, so the context passes its code
  // field on to the coded estimator, and the write-back restarts it
  assign field_restart = fresh | small_change | (head_mode == ModeS2 && head_mark == MarkStart) | head_restart;

  always_comb begin
    plan_a      = 1'b0;
    plan_b      = 1'b0;
    code_steps  = 2'd0;
    staged_next = 1'b0;
    case (head_mode)
      ModeS2: begin
        plan_a     = 1'b1;
        plan_b     = head_mark != MarkEndHalf;
        code_steps = plan_b ? 2'd2 : 2'd1;
      end
      ModeS8: begin
        plan_b      = staged_start | end_mark;
        code_steps  = {1'b0, plan_b};
        staged_next = ~staged_start & ~end_mark;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (head_mode == ModeLe) begin
      pos_sum     = {1'b0, pos_start} + 7'd4;
      window_next = window_start | pos_sum >= 7'd32;
      due         = window_next && pos_sum[3:0] == 4'd0;
    end else begin
      pos_sum     = {1'b0, pos_start} + {5'd0, code_steps};
      window_next = window_start | pos_sum[6];
      due         = code_steps != 2'd0 && window_next && pos_sum[4:0] == 5'd0;
    end
  end

  always_comb begin
    if (plan_b) begin
      lane_cycles = 5'(4 * F + 2 + CodeCycles);
    end else if (plan_a) begin
      lane_cycles = 5'(4 * F + CodeCycles);
    end else begin
      lane_cycles = 5'(4 * F);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issue_wait  <= 5'd0;
      issued_last <= 1'b0;
    end else begin
      issued_last <= issue;
      if (issue) begin
        issue_wait <= lane_cycles - 5'd1;
      end else if (issue_wait != 5'd0) begin
        issue_wait <= issue_wait - 5'd1;
      end
    end
  end

  // Frame-buffer reads, slot frees and drops
  logic [7:0] issue_stream;
  logic       issue_slot;

  // Registers loaded at the issue share one gate
  logic issue_clk;

  mlse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_stream <= head_stream;
    issue_slot   <= head_slot;
  end

  assign fb_read      = issue | issued_last;
  assign fb_read_addr = issue ? {head_stream, head_slot, 1'b0} : {issue_stream, issue_slot, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_free <= 1'b0;
      drop      <= 1'b0;
    end else begin
      slot_free <= issued_last | head_drop;
      drop      <= head_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (issued_last) begin
      slot_free_stream <= issue_stream;
      slot_free_slot   <= issue_slot;
    end else begin
      slot_free_stream <= head_stream;
      slot_free_slot   <= head_slot;
    end
  end

  // Datapath start, two cycles after the issue
  logic       start_c1;
  logic [7:0] stream_c1;
  logic       fresh_c1;
  logic       restart_c1;
  logic       code_a_c1;
  logic       code_b_c1;
  logic [1:0] mode_c1;
  logic       staged_c1;
  logic       end_c1;
  logic       le_mark_c1;
  logic       coded_mark_c1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start_c1    <= 1'b0;
      burst_start <= 1'b0;
    end else begin
      start_c1    <= issue;
      burst_start <= start_c1;
    end
  end

  always_ff @(posedge issue_clk) begin
    stream_c1     <= head_stream;
    fresh_c1      <= fresh;
    restart_c1    <= field_restart;
    code_a_c1     <= plan_a;
    code_b_c1     <= plan_b;
    mode_c1       <= head_mode;
    staged_c1     <= staged_start;
    end_c1        <= end_mark;
    le_mark_c1    <= head_mode == ModeLe && head_mark == MarkStart;
    coded_mark_c1 <= head_coded && head_mark == MarkStart;
  end

  logic start_clk;

  mlse_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_c1),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    burst_stream       <= stream_c1;
    burst_fresh        <= fresh_c1;
    burst_code_restart <= restart_c1;
    burst_code_a       <= code_a_c1;
    burst_code_b       <= code_b_c1;
    burst_mode         <= mode_c1;
    burst_staged       <= staged_c1;
    burst_end_mark     <= end_c1;
    burst_le_mark      <= le_mark_c1;
    burst_coded_mark   <= coded_mark_c1;
  end

  // Bursts in flight, oldest first
  localparam int Depth = 8;

  logic [7:0] entry_stream [Depth];
  logic       entry_coded [Depth];
  logic [5:0] entry_pos [Depth];
  logic [1:0] entry_steps [Depth];
  logic       entry_due [Depth];
  logic       entry_end [Depth];
  logic       entry_done [Depth];
  logic       entry_merged [Depth];
  logic       entry_written [Depth];
  logic [2:0] issue_ptr;
  logic [2:0] dec_ptr;
  logic [2:0] done_ptr;
  logic [2:0] wb_ptr;
  logic [2:0] retire_ptr;
  logic [3:0] inflight;
  logic       retire;

  assign inflight_full = inflight == 4'(Depth);
  assign retire        = inflight != 4'd0 && entry_done[retire_ptr] && entry_merged[retire_ptr]
                         && entry_written[retire_ptr];

  // Decisions of the burst at dec_ptr: four GFSK words, then its code words
  logic [2:0]  dec_count;
  logic [47:0] payload;
  logic        dec_last;
  logic        merge_push;
  logic [2:0]  merge_entry;

  assign dec_last   = dec_valid && (entry_coded[dec_ptr] ? dec_count == 3'd3 + 3'(entry_steps[dec_ptr])
                                                         : dec_count == 3'd3);
  assign merge_push = dec_last && (!entry_coded[dec_ptr] || entry_steps[dec_ptr] != 2'd0) && !burst_idle;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_count <= 3'd0;
      dec_ptr   <= 3'd0;
    end else if (dec_last) begin
      dec_count <= 3'd0;
      dec_ptr   <= dec_ptr + 3'd1;
    end else if (dec_valid) begin
      dec_count <= dec_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (dec_valid && !dec_code && dec_count == 3'(j)) begin
        payload[16*j +: 16] <= dec_word;
      end
    end
    if (dec_valid && dec_code) begin
      payload[8*dec_count[0] +: 8] <= dec_word[7:0];
    end
  end

  // Merge word: LE steps are 16 bits at 16*(k mod 8), code steps 8 bits at 8*(k mod 16)
  logic [63:0]  merge_bits;
  logic [63:0]  merge_ones;
  logic [127:0] push_data;
  logic [127:0] push_mask;
  logic [9:0]   push_addr;
  logic [5:0]   push_pos;

  assign push_pos = entry_pos[dec_ptr];

  always_comb begin
    if (!entry_coded[dec_ptr]) begin
      merge_bits = {dec_word, payload[47:0]};
      merge_ones = {64{1'b1}};
      push_addr  = {entry_stream[dec_ptr], 2'(push_pos[4:3])};
      push_data  = {64'd0, merge_bits} << (16 * push_pos[2:0]);
      push_mask  = {64'd0, merge_ones} << (16 * push_pos[2:0]);
    end else begin
      merge_bits = entry_steps[dec_ptr] == 2'd2 ? {48'd0, dec_word[7:0], payload[7:0]} : {56'd0, dec_word[7:0]};
      merge_ones = entry_steps[dec_ptr] == 2'd2 ? 64'hffff : 64'hff;
      push_addr  = {entry_stream[dec_ptr], push_pos[5:4]};
      push_data  = {64'd0, merge_bits} << (8 * push_pos[3:0]);
      push_mask  = {64'd0, merge_ones} << (8 * push_pos[3:0]);
    end
  end

  // Merge queue of two, and the order of merges awaiting merge_done. Bursts
  // end at most every fourth cycle and the survivor takes a merge every third,
  // so two entries never overflow.
  logic [9:0]   front_addr;
  logic [127:0] front_data;
  logic [127:0] front_mask;
  logic [9:0]   back_addr;
  logic [127:0] back_data;
  logic [127:0] back_mask;
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic [2:0]   waiting_entry [4];
  logic [1:0]   waiting_in;
  logic [1:0]   waiting_out;

  assign queue_pop   = merge_valid & merge_ready;
  assign merge_valid = queue_count != 2'd0;
  assign merge_addr  = front_addr;
  assign merge_data  = front_data;
  assign merge_mask  = front_mask;
  assign merge_entry = waiting_entry[waiting_out];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      queue_count <= 2'd0;
      waiting_in  <= 2'd0;
      waiting_out <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(merge_push) - 2'(queue_pop);
      if (merge_push) begin
        waiting_in <= waiting_in + 2'd1;
      end
      if (merge_done) begin
        waiting_out <= waiting_out + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_push) begin
      waiting_entry[waiting_in] <= dec_ptr;
    end
  end

  // Queue entries, a gate each
  logic push_front;
  logic front_clk;
  logic back_clk;

  assign push_front = queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop);

  mlse_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (queue_pop | (merge_push & push_front)),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  mlse_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (merge_push & ~push_front),
    .test_enable (test_enable),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (merge_push && push_front) begin
      front_addr <= push_addr;
      front_data <= push_data;
      front_mask <= push_mask;
    end else begin
      front_addr <= back_addr;
      front_data <= back_data;
      front_mask <= back_mask;
    end
  end

  always_ff @(posedge back_clk) begin
    back_addr <= push_addr;
    back_data <= push_data;
    back_mask <= push_mask;
  end

  // Entry bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issue_ptr  <= 3'd0;
      done_ptr   <= 3'd0;
      wb_ptr     <= 3'd0;
      retire_ptr <= 3'd0;
      inflight   <= 4'd0;
    end else begin
      if (issue) begin
        issue_ptr <= issue_ptr + 3'd1;
      end
      if (burst_done) begin
        done_ptr <= done_ptr + 3'd1;
      end
      if (wb_done) begin
        wb_ptr <= wb_ptr + 3'd1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 3'd1;
      end
      inflight <= inflight + 4'(issue) - 4'(retire);
    end
  end

  always_ff @(posedge issue_clk) begin
    entry_stream[issue_ptr] <= head_stream;
    entry_coded[issue_ptr]  <= head_coded;
    entry_pos[issue_ptr]    <= pos_start;
    entry_steps[issue_ptr]  <= code_steps;
    entry_due[issue_ptr]    <= due;
    entry_end[issue_ptr]    <= end_mark;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      entry_done[issue_ptr]    <= 1'b0;
      entry_merged[issue_ptr]  <= 1'b0;
      entry_written[issue_ptr] <= 1'b0;
    end
    if (dec_last && !merge_push) begin
      entry_merged[dec_ptr] <= 1'b1;
    end
    if (merge_done) begin
      entry_merged[merge_entry] <= 1'b1;
    end
    if (burst_done) begin
      entry_done[done_ptr] <= 1'b1;
    end
    if (wb_done) begin
      entry_written[wb_ptr] <= 1'b1;
    end
  end

  // Traceback candidates, round-robin from the stream last served. Flushes,
  // and periodic tracebacks that hold back an end-of-block frame, go first.
  logic [Streams-1:0] flush_ready;
  logic [Streams-1:0] periodic_ready;
  logic [Streams-1:0] urgent_jobs;
  logic [Streams-1:0] job_request;
  logic [Streams-1:0] job_behind;
  logic [8:0]         job_pick;
  logic               candidate_valid;
  logic               candidate_flush;
  logic [7:0]         candidate;
  logic [Streams-1:0] candidate_select;

  assign flush_ready    = flush & ~stream_busy;
  assign periodic_ready = periodic & ~flush & ~stream_busy;
  assign urgent_jobs    = flush_ready | (periodic_ready & end_waiting);

  always_ff @(posedge clk) begin
    job_request <= |urgent_jobs ? urgent_jobs : periodic_ready;
  end

  assign job_pick = round_robin(job_request, job_behind);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= job_pick[8];
    end
  end

  always_ff @(posedge clk) begin
    candidate        <= job_pick[7:0];
    candidate_select <= decode(job_pick[7:0]);
  end

  // The candidate is two cycles old, so its flags are checked again
  logic       offer;
  logic       accept;
  logic       job_flush;
  logic [1:0] job_mode;
  logic [5:0] job_pos;
  logic [3:0] job_best;
  logic       job_window;
  logic       job_periodic;
  logic       job_first;
  logic       job_end;
  logic       job_zero;
  logic       job_ready;
  logic [6:0] held;
  logic [6:0] count;
  logic       job_idle;

  always_comb begin
    job_mode = 2'd0;
    job_pos  = 6'd0;
    job_best = 4'd0;
    for (int s = 0; s < Streams; s++) begin
      job_mode = job_mode | (mode[s] & {2{candidate_select[s]}});
      job_pos  = job_pos | (pos[s] & {6{candidate_select[s]}});
      job_best = job_best | (best[s] & {4{candidate_select[s]}});
    end
  end

  assign job_window   = |(window & candidate_select);
  assign job_periodic = |(periodic & candidate_select);
  assign job_first    = |(first & candidate_select);
  assign job_end      = |(flush_end & candidate_select);
  assign job_zero     = |(flush_zero & candidate_select);
  assign candidate_flush = |(flush & candidate_select);
  assign job_ready       = |((flush_ready | periodic_ready) & candidate_select);

  assign offer  = ~tb_valid & candidate_valid & job_ready;
  assign accept = tb_valid & tb_ready;
  assign held     = job_mode == ModeLe ? 7'd32 : 7'd64;
  assign job_idle = job_mode != ModeLe && job_best[3];

  always_comb begin
    if (job_idle) begin
      count = 7'd0;
    end else if (!job_window) begin
      count = {1'b0, job_pos};
    end else if (job_periodic) begin
      count = held;
    end else if (job_mode == ModeLe) begin
      count = 7'd16 + {3'd0, job_pos[3:0]};
    end else begin
      count = 7'd32 + {2'd0, job_pos[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tb_valid <= 1'b0;
    end else if (offer) begin
      tb_valid <= 1'b1;
    end else if (accept) begin
      tb_valid <= 1'b0;
    end
  end

  logic offer_clk;

  mlse_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    job_flush <= candidate_flush;
    tb_stream <= candidate;
    tb_mode   <= job_mode;
    tb_code   <= job_mode != ModeLe;
    tb_pos    <= job_pos;
    tb_first  <= job_first | job_idle;
    if (candidate_flush) begin
      tb_state <= job_end | job_zero ? 4'd0 : job_best;
      tb_walk  <= count;
      tb_emit  <= count;
      tb_last  <= job_end;
    end else begin
      tb_state <= job_best;
      tb_walk  <= job_idle ? 7'd0 : held;
      tb_emit  <= job_idle ? 7'd0 : held >> 1;
      tb_last  <= 1'b0;
    end
  end

  logic job_behind_clk;

  mlse_clock_gate u_job_behind_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (job_behind_clk)
  );

  always_ff @(posedge job_behind_clk) begin
    job_behind <= behind_of(tb_stream);
  end

  // Per-stream updates
  logic [7:0] retire_stream;
  logic [7:0] done_stream;
  logic       done_coded;

  assign retire_stream = entry_stream[retire_ptr];
  assign done_stream   = entry_stream[done_ptr];
  assign done_coded    = entry_coded[done_ptr];

  // Every burst writes its best state. A coded burst between packets sets
  // bit 3, which no code state has, so that the jobs of its stream emit
  // nothing but the one beat of an end-of-block flush. A coded burst
  // without code steps finds the best of the metrics it kept.
  logic [3:0] best_done;

  assign best_done = done_coded ? {burst_idle, code_best} : best_state;

  // Each stream's state is clocked only when one of its writers or the reset
  // acts on it. Every writer must open the gate, or a flag keeps a stale value.
  for (genvar s = 0; s < Streams; s++) begin : stream_bank
    logic park_here;
    logic take_here;
    logic unpark_here;
    logic issue_here;
    logic retire_here;
    logic done_here;
    logic accept_here;
    logic request_here;
    logic read_done_here;
    logic bank_clk;

    assign park_here      = park && desc_select[s];
    assign take_here      = head_take && head_select[s];
    assign unpark_here    = take_here && use_parked;
    assign issue_here     = issue && head_select[s];
    assign retire_here    = retire && retire_stream == 8'(s);
    assign done_here      = burst_done && done_stream == 8'(s);
    assign accept_here    = accept && tb_stream == 8'(s);
    assign request_here   = request_flush && head_select[s];
    assign read_done_here = tb_read_done && tb_read_stream == 8'(s);

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_q | park_here | take_here | retire_here | done_here | accept_here
                    | request_here | read_done_here | enable_rise[s]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    logic       valid_q;
    logic       busy_q;
    logic       periodic_q;
    logic       flush_q;
    logic       reading_q;
    logic       restart_q;
    logic       flush_end_q;
    logic       flush_zero_q;
    logic [1:0] mode_q;
    logic [5:0] pos_q;
    logic       window_q;
    logic       first_q;
    logic       staged_q;
    logic [3:0] best_q;
    logic [1:0] queued_q;
    logic       older_q;
    logic [1:0] frame_mode_q [2];
    logic [1:0] frame_mark_q [2];
    logic       oldest_slot;

    // Oldest waiting frame: slot 1 when it waits alone or came first
    assign oldest_slot = queued_q[1] & (~queued_q[0] | older_q);

    always_ff @(posedge bank_clk) begin
      if (!rst_q) begin
        queued_q <= 2'b00;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (park_here && desc_slot == 1'(slot)) begin
            queued_q[slot] <= 1'b1;
          end else if (unpark_here && oldest_slot == 1'(slot)) begin
            queued_q[slot] <= 1'b0;
          end
        end
      end

      if (park_here) begin
        older_q                 <= queued_q[~desc_slot] ? ~desc_slot : desc_slot;
        frame_mode_q[desc_slot] <= desc_mode;
        frame_mark_q[desc_slot] <= desc_mark;
      end
    end

    assign waiting[s]      = |queued_q;
    assign end_waiting[s]  = (queued_q[0] && frame_mode_q[0] != ModeLe && frame_mark_q[0][1])
                             || (queued_q[1] && frame_mode_q[1] != ModeLe && frame_mark_q[1][1]);
    assign head_slot_of[s] = oldest_slot;
    assign head_mode_of[s] = frame_mode_q[oldest_slot];
    assign head_mark_of[s] = frame_mark_q[oldest_slot];

    always_ff @(posedge bank_clk) begin
      if (!rst_q) begin
        valid_q    <= 1'b0;
        busy_q     <= 1'b0;
        periodic_q <= 1'b0;
        flush_q    <= 1'b0;
        reading_q  <= 1'b0;
        restart_q  <= 1'b0;
      end else begin
        if (enable_rise[s]) begin
          valid_q <= 1'b0;
        end else if (issue_here) begin
          valid_q <= 1'b1;
        end

        if (issue_here) begin
          busy_q <= 1'b1;
        end else if (retire_here) begin
          busy_q <= 1'b0;
        end

        if (retire_here) begin
          periodic_q <= entry_due[retire_ptr];
        end else if (accept_here) begin
          periodic_q <= 1'b0;
        end

        if (retire_here && entry_end[retire_ptr]) begin
          flush_q <= 1'b1;
        end else if (request_here) begin
          flush_q <= 1'b1;
        end else if (accept_here && job_flush) begin
          flush_q <= 1'b0;
        end

        if (accept_here) begin
          reading_q <= 1'b1;
        end else if (read_done_here) begin
          reading_q <= 1'b0;
        end

        if (accept_here && job_flush && tb_last) begin
          restart_q <= 1'b1;
        end else if (issue_here) begin
          restart_q <= 1'b0;
        end
      end

      if (retire_here && entry_end[retire_ptr]) begin
        flush_end_q  <= 1'b1;
        flush_zero_q <= 1'b1;
      end else if (request_here) begin
        flush_end_q  <= 1'b0;
        flush_zero_q <= small_change;
      end

      if (issue_here) begin
        mode_q   <= head_mode;
        pos_q    <= pos_sum[5:0];
        window_q <= window_next;
        first_q  <= first_start;
        staged_q <= staged_next;
        if (fresh) begin
          best_q <= 4'd0;
        end
      end else if (accept_here && job_flush && tb_last) begin
        // The end-of-block flush restarts the code trellis
        pos_q    <= 6'd0;
        window_q <= 1'b0;
        staged_q <= 1'b0;
        first_q  <= 1'b1;
      end else if (accept_here && job_flush) begin
        // A mode-change flush leaves nothing to emit, so the waiting frame
        // raises no second one
        pos_q    <= 6'd0;
        window_q <= 1'b0;
        first_q  <= 1'b0;
      end else if (accept_here) begin
        first_q <= 1'b0;
      end

      if (done_here) begin
        best_q <= best_done;
      end
    end

    assign valid[s]        = valid_q;
    assign stream_busy[s]  = busy_q;
    assign periodic[s]     = periodic_q;
    assign flush[s]        = flush_q;
    assign reading[s]      = reading_q;
    assign restart_code[s] = restart_q;
    assign flush_end[s]    = flush_end_q;
    assign flush_zero[s]   = flush_zero_q;
    assign mode[s]         = mode_q;
    assign pos[s]          = pos_q;
    assign window[s]       = window_q;
    assign first[s]        = first_q;
    assign staged[s]       = staged_q;
    assign best[s]         = best_q;
  end

  assign busy = (|waiting) | inflight != 4'd0 | (|periodic) | (|flush) | (|reading) | tb_valid;

endmodule
