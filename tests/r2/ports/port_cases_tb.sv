// Port-level directed cases of the 2.0 level, chosen with +case=NAME

module port_cases_tb;

  localparam int STREAMS = 160;
  localparam int PERIOD_CYCLES = 4096;
  localparam int FLUSH_BOUND = 1024;
  localparam int REG_TIMEOUT = 400;
  localparam int READY_TIMEOUT = 64;

  localparam logic [11:0] ENABLE_BASE = 12'h020;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] DROPS = 12'h030;

  localparam int MODE_LE = 0;
  localparam int MODE_S8 = 1;
  localparam int MODE_S2 = 2;

  // ports
  logic clk_core = 0;
  logic clk_reg = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic in_valid = 0;
  wire in_ready;
  logic [63:0] in_data = 0;
  logic [7:0] in_stream = 0;
  logic [1:0] in_mode = 0;
  logic in_first = 0;
  logic [1:0] in_mark = 0;
  logic reg_req = 0;
  wire reg_ack;
  logic reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire [31:0] reg_rdata;
  wire out_valid;
  logic out_ready = 0;
  wire [15:0] out_data;
  wire [7:0] out_stream;
  wire [1:0] out_mode;
  wire [4:0] out_count;
  wire out_start;
  wire out_last;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  oahu_mlse dut (.*);

  // clocks
  initial begin : core_clock
    longint edges = 0;
    forever begin
      edges++;
      #(edges * 0.9765625 / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : reg_clock
    #2.1;
    forever begin
      clk_reg = ~clk_reg;
      #2.5;
    end
  end

  // verdict
  string case_name = "";
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  longint cycle_limit = 100000;

  function automatic void fail(string reason);
    errors++;
    $display("cycle %0d: ERROR %s", cycle, reason);
    if (errors == 1)
      first_error = reason;
  endfunction

  task automatic finish_case();
    if (errors == 0)
      $display("CASE %s PASS", case_name);
    else if (errors == 1)
      $display("CASE %s FAIL: %s", case_name, first_error);
    else
      $display("CASE %s FAIL: %s (%0d errors in all)", case_name, first_error, errors);
    $finish;
  endtask

  // random numbers
  logic [31:0] seed = 32'd4;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // transfers seen at the ports
  typedef struct packed {
    longint     cycle;
    logic [7:0] stream;
    logic [1:0] mode;
    logic [15:0] data;
    logic [4:0] count;
    logic       start;
    logic       last;
  } beat_t;

  beat_t beats [$];
  bit input_taken = 0;
  longint last_activity = 0;
  longint frames_in = 0;
  int frame_beats = 0;
  int frame_stream = 0;
  int frame_mode = 0;
  int frame_mark = 0;
  longint frame_offer = 0;
  int frame_period = 0;
  longint offer_cycle = 0;
  int offer_period = 0;
  longint ready_low = 0;
  longint ready_low_worst = 0;
  bit watch_ready = 0;

  always @(posedge clk_core) begin
    cycle++;
    input_taken = in_valid && in_ready;
    if (input_taken) begin
      last_activity = cycle;
      if (in_first) begin
        frame_beats = 1;
        frame_stream = int'(in_stream);
        frame_mode = int'(in_mode);
        frame_mark = int'(in_mark);
        frame_offer = offer_cycle;
        frame_period = offer_period;
      end else if (frame_beats > 0) begin
        frame_beats++;
        if (frame_beats == 4) begin
          frame_beats = 0;
          frames_in++;
          frame_accepted(frame_stream, frame_mode, frame_mark, frame_offer, frame_period);
        end
      end
    end
    if (out_valid && out_ready) begin
      beat_t beat;
      beat = '{cycle: cycle, stream: out_stream, mode: out_mode, data: out_data, count: out_count,
               start: out_start, last: out_last};
      last_activity = cycle;
      beats.push_back(beat);
      beat_taken(beat);
    end
    if (watch_ready && core_rst_n) begin
      ready_low = in_ready ? 0 : ready_low + 1;
      if (ready_low > ready_low_worst)
        ready_low_worst = ready_low;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog, still running after %0d cycles", cycle_limit));
      finish_case();
    end
  end

  // input source
  task automatic idle_input();
    in_valid = 0;
    in_first = 0;
  endtask

  // Offers one frame, each beat after a random gap of up to max_gap idle
  // cycles. The cycle its first beat is first offered goes to offer_cycle at
  // once, since an output argument is only written when the task returns.
  task automatic send_frame(int stream, int mode, int mark, logic [63:0] samples [4], int max_gap);
    for (int m = 0; m < 4; m++) begin
      if (max_gap > 0)
        repeat (random_below(max_gap + 1)) @(negedge clk_core);
      in_valid = 1;
      in_first = m == 0;
      in_stream = 8'(stream);
      in_mode = 2'(mode);
      in_mark = 2'(mark);
      in_data = samples[m];
      if (m == 0)
        offer_cycle = cycle + 1;
      do
        @(negedge clk_core);
      while (!input_taken);
      idle_input();
    end
  endtask

  task automatic random_frame(output logic [63:0] samples [4]);
    for (int m = 0; m < 4; m++)
      samples[m] = {next_random(), next_random()};
  endtask

  task automatic send_random(int stream, int mode, int mark);
    logic [63:0] samples [4];
    random_frame(samples);
    send_frame(stream, mode, mark, samples, 0);
  endtask

  // register master
  longint reg_ack_cycle = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
    reg_req = 0;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles for address %03h", REG_TIMEOUT, address));
      return;
    end
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stayed high after reg_req fell, address %03h", address));
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1, address, data, rdata);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] rdata);
    reg_access(0, address, 0, rdata);
  endtask

  task automatic write_enables(logic [STREAMS-1:0] enables);
    for (int word = 0; word < 5; word++)
      reg_write_word(ENABLE_BASE + 12'(word), enables[32 * word +: 32]);
  endtask

  // resets
  task automatic wait_in_ready();
    int waited = 0;
    while (!in_ready && waited < READY_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!in_ready)
      fail($sformatf("in_ready did not return within %0d cycles of a reset", READY_TIMEOUT));
  endtask

  task automatic reset_both();
    @(negedge clk_reg);
    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (8) @(negedge clk_reg);
    core_rst_n = 1;
    reg_rst_n = 1;
    @(negedge clk_core);
    wait_in_ready();
  endtask

  task automatic core_reset(int hold);
    @(negedge clk_core);
    core_rst_n = 0;
    repeat (hold) @(negedge clk_core);
    core_rst_n = 1;
    wait_in_ready();
  endtask

  // Waits until no beat has moved on either port for quiet cycles
  task automatic wait_quiet(int quiet, int limit);
    longint start = cycle;
    while (cycle - last_activity < quiet && cycle - start < limit)
      @(negedge clk_core);
    if (cycle - last_activity < quiet)
      fail($sformatf("port still busy after %0d cycles", limit));
  endtask

  function automatic string beat_text(beat_t beat);
    return $sformatf("stream %0d data %04h count %0d start %0d last %0d mode %0d cycle %0d", beat.stream,
                     beat.data, beat.count, beat.start, beat.last, beat.mode, beat.cycle);
  endfunction

  // beats of one stream taken since index first
  function automatic void stream_beats(int stream, int first, ref beat_t found [$]);
    found.delete();
    for (int i = first; i < beats.size(); i++)
      if (int'(beats[i].stream) == stream)
        found.push_back(beats[i]);
  endfunction

  // Hooks of the flush case, empty elsewhere
  bit measuring = 0;

  function automatic void frame_accepted(int stream, int mode, int mark, longint offered, int period);
    if (measuring)
      end_frame_accepted(stream, mode, mark, offered, period);
  endfunction

  function automatic void beat_taken(beat_t beat);
    if (measuring)
      flush_beat_taken(beat);
  endfunction

  // ------------------------------------------------------------------
  // table_reset

  localparam int TABLE_FRAMES = 24;
  localparam int TABLE_STREAM = 5;
  localparam int TABLE_PROBE = 6;

  logic [63:0] table_frames [TABLE_FRAMES][4];

  task automatic send_table_frames(int stream);
    for (int f = 0; f < TABLE_FRAMES; f++)
      send_frame(stream, MODE_LE, 0, table_frames[f], 0);
  endtask

  function automatic bit same_bits(beat_t a [$], beat_t b [$]);
    if (a.size() != b.size())
      return 0;
    for (int i = 0; i < a.size(); i++)
      if (a[i].data != b[i].data || a[i].count != b[i].count || a[i].start != b[i].start)
        return 0;
    return 1;
  endfunction

  function automatic void show_beats(string title, beat_t list [$]);
    $display("%s: %0d beats", title, list.size());
    foreach (list[i])
      $display("  %s", beat_text(list[i]));
  endfunction

  task automatic table_reset();
    beat_t zero_first [$];
    beat_t zero_again [$];
    beat_t loaded [$];
    beat_t after_reset [$];
    logic [31:0] rdata;
    int mark;

    foreach (table_frames[f, m])
      table_frames[f][m] = {next_random(), next_random()};
    out_ready = 1;

    // zero table after power-up, twice
    reset_both();
    reg_write_word(ENABLE_BASE, 32'(1) << TABLE_STREAM);
    mark = beats.size();
    send_table_frames(TABLE_STREAM);
    wait_quiet(2000, 20000);
    stream_beats(TABLE_STREAM, mark, zero_first);

    core_reset(6);
    reg_write_word(ENABLE_BASE, 32'(1) << TABLE_STREAM);
    mark = beats.size();
    send_table_frames(TABLE_STREAM);
    wait_quiet(2000, 20000);
    stream_beats(TABLE_STREAM, mark, zero_again);

    // nonzero table, committed and copied by one frame of stream 5
    reset_both();
    for (int word = 0; word < 16; word++)
      reg_write_word(12'(word), next_random());
    reg_write_word(COMMIT, 1);
    reg_read_word(COMMIT, rdata);
    $display("commit register after the commit write: %08h", rdata);
    reg_write_word(ENABLE_BASE, 32'(1) << TABLE_STREAM);
    send_random(TABLE_STREAM, MODE_LE, 0);
    wait_quiet(200, 20000);
    reg_read_word(COMMIT, rdata);
    $display("commit register after the copy frame: %08h", rdata);
    if (rdata[0])
      fail("the commit still waits after a frame of stream 5");

    // the same frames decoded with the nonzero table, on a fresh stream
    reg_write_word(ENABLE_BASE, (32'(1) << TABLE_STREAM) | (32'(1) << TABLE_PROBE));
    mark = beats.size();
    send_table_frames(TABLE_PROBE);
    wait_quiet(2000, 20000);
    stream_beats(TABLE_PROBE, mark, loaded);

    // core reset, then the frames again with no commit
    core_reset(6);
    reg_write_word(ENABLE_BASE, 32'(1) << TABLE_STREAM);
    mark = beats.size();
    send_table_frames(TABLE_STREAM);
    wait_quiet(2000, 20000);
    stream_beats(TABLE_STREAM, mark, after_reset);

    show_beats("zero table after power-up", zero_first);
    show_beats("zero table after a core reset", zero_again);
    show_beats("nonzero table (stream 6)", loaded);
    show_beats("after the core reset that must clear the table", after_reset);
    $display("FIGURES zero_beats=%0d loaded_beats=%0d reset_beats=%0d", zero_first.size(), loaded.size(),
             after_reset.size());

    if (zero_first.size() < 3)
      fail($sformatf("the zero table gave %0d beats of stream 5, 3 or more are needed", zero_first.size()));
    if (!same_bits(zero_first, zero_again))
      fail("the zero table decoded the frames differently in two runs");
    if (same_bits(zero_first, loaded))
      fail("the nonzero table decodes the frames as the zero table does, so the case cannot see the table");
    if (!same_bits(zero_first, after_reset)) begin
      int differ = 0;
      for (int i = 0; i < after_reset.size() && i < zero_first.size(); i++)
        if (after_reset[i].data != zero_first[i].data)
          differ++;
      fail($sformatf("after the core reset stream 5 decodes with a table other than zero: %0d beats, %0d of them differ from the zero table's %0d%s",
                     after_reset.size(), differ, zero_first.size(),
                     same_bits(loaded, after_reset) ? ", and all equal the nonzero table's" : ""));
    end
  endtask

  // ------------------------------------------------------------------
  // enable_toggle

  task automatic enable_toggle();
    int others [11] = '{3, 17, 30, 41, 58, 66, 90, 101, 119, 133, 150};
    int toggled = 77;
    int fresh = 142;
    logic [STREAMS-1:0] enables = '0;
    logic [63:0] tail [8][4];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] word;
    longint eighth_cycle;
    longint off_cycle;
    longint on_cycle;
    longint ready_cycle;
    longint drained_cycle;
    beat_t found [$];
    beat_t reference [$];
    bit held;

    reset_both();
    foreach (others[i])
      enables[others[i]] = 1;
    enables[toggled] = 1;
    enables[fresh] = 1;
    write_enables(enables);
    for (int word = 0; word < 16; word++)
      reg_write_word(12'(word), next_random());
    reg_write_word(COMMIT, 1);
    out_ready = 0;

    // first periodic tracebacks of eleven streams fill the output
    for (int f = 0; f < 8; f++)
      foreach (others[i])
        send_random(others[i], MODE_LE, 0);

    // eight frames of the toggled stream request its traceback
    for (int f = 0; f < 8; f++)
      send_random(toggled, MODE_LE, 0);
    eighth_cycle = cycle;
    repeat (300) @(negedge clk_core);

    // two more frames, which wait behind that traceback
    foreach (tail[f, m])
      tail[f][m] = {next_random(), next_random()};
    send_frame(toggled, MODE_LE, 0, tail[0], 0);
    send_frame(toggled, MODE_LE, 0, tail[1], 0);
    $display("cycle %0d: 8th frame of stream %0d accepted, cycle %0d: 10th", eighth_cycle, toggled, cycle);
    repeat (200) @(negedge clk_core);
    held = out_valid && beats.size() == 0;
    $display("cycle %0d: out_valid %0d, %0d beats taken, in_ready %0d", cycle, out_valid, beats.size(), in_ready);
    if (!held)
      fail("the output is not held full ahead of the toggle, so the case does not reach its state");

    reg_read_word(DROPS, drops_before);
    word = enables[32 * (toggled / 32) +: 32];
    reg_write_word(ENABLE_BASE + 12'(toggled / 32), word & ~(32'(1) << (toggled % 32)));
    off_cycle = reg_ack_cycle;
    reg_write_word(ENABLE_BASE + 12'(toggled / 32), word);
    on_cycle = reg_ack_cycle;
    repeat (50) @(negedge clk_core);
    out_ready = 1;
    ready_cycle = cycle;
    $display("cycle %0d: disable acknowledged, cycle %0d: enable acknowledged, cycle %0d: out_ready rose",
             off_cycle, on_cycle, ready_cycle);
    wait_quiet(2000, 20000);
    drained_cycle = cycle;

    // six more frames of the new sequence, and all eight on a fresh stream
    for (int f = 0; f < 8; f++) begin
      send_frame(fresh, MODE_LE, 0, tail[f], 0);
      if (f >= 2)
        send_frame(toggled, MODE_LE, 0, tail[f], 0);
    end
    wait_quiet(2000, 20000);
    reg_read_word(DROPS, drops_after);

    foreach (others[i]) begin
      stream_beats(others[i], 0, found);
      if (found.size() != 1)
        fail($sformatf("stream %0d sent %0d beats, 1 expected", others[i], found.size()));
    end
    stream_beats(fresh, 0, reference);
    stream_beats(toggled, 0, found);
    show_beats($sformatf("stream %0d", toggled), found);
    show_beats($sformatf("stream %0d (the same eight frames, fresh)", fresh), reference);
    $display("dropped frames %0d before the toggle, %0d after the drain", drops_before, drops_after);
    $display("FIGURES drops_before=%0d drops_after=%0d toggled_beats=%0d eighth=%0d off_ack=%0d on_ack=%0d ready=%0d",
             drops_before, drops_after, found.size(), eighth_cycle, off_cycle, on_cycle, ready_cycle);

    if (drops_after != drops_before)
      fail($sformatf("the dropped-frame count went from %0d to %0d across the toggle", drops_before, drops_after));
    if (reference.size() != 1)
      fail($sformatf("the fresh stream sent %0d beats, 1 expected", reference.size()));
    if (found.size() == 0 || found[0].cycle > drained_cycle || !found[0].start)
      fail("the pending beat of the toggled stream did not leave first, in the drain, with out_start 1");
    else if (found.size() >= 2 && found[1].cycle < drained_cycle)
      fail($sformatf("the toggled stream sent a second beat in the drain: %s", beat_text(found[1])));
    else if (found.size() >= 2 && !found[1].start)
      fail($sformatf("the first beat with the bits of the frames sent after the traceback request has out_start 0: %s",
                     beat_text(found[1])));
    else if (found.size() != 2)
      fail($sformatf("the toggled stream sent %0d beats, 2 expected", found.size()));
    else if (reference.size() == 1 && (found[1].data != reference[0].data || found[1].count != reference[0].count))
      fail($sformatf("the new sequence decoded as %04h count %0d, a fresh stream gives %04h count %0d",
                     found[1].data, found[1].count, reference[0].data, reference[0].count));
  endtask

  // ------------------------------------------------------------------
  // flush_in_step and flush_in_step_shuffled

  localparam int PERIODS = 58;
  localparam int NONE = -1;

  bit shuffled = 0;
  int current_draw = 0;
  int order [STREAMS];
  bit in_step [STREAMS];
  int block_end [STREAMS];
  int block_start [STREAMS];
  bit end_waiting [STREAMS];
  longint end_accepted [STREAMS];
  longint end_offered [STREAMS];
  int end_period [STREAMS];
  int ends_seen = 0;
  int ends_sent = 0;
  longint worst = -1;
  int worst_stream = 0;
  int worst_period = 0;
  longint worst_from_offer = -1;
  longint period_worst [PERIODS];
  longint period_worst_offer [PERIODS];
  int period_ends [PERIODS];

  function automatic void end_frame_accepted(int stream, int mode, int mark, longint offered, int period);
    if (mode != MODE_LE && mark >= 2) begin
      if (end_waiting[stream])
        fail($sformatf("stream %0d ended a block before its last flush left (draw %0d)", stream, current_draw));
      end_waiting[stream] = 1;
      end_accepted[stream] = cycle;
      end_offered[stream] = offered;
      end_period[stream] = period;
      ends_sent++;
    end
  endfunction

  function automatic void flush_beat_taken(beat_t beat);
    int stream = int'(beat.stream);
    longint latency;
    longint from_offer;
    int period;
    if (!beat.last)
      return;
    if (!end_waiting[stream]) begin
      fail($sformatf("out_last with no end of block waiting (draw %0d): %s", current_draw, beat_text(beat)));
      return;
    end
    end_waiting[stream] = 0;
    ends_seen++;
    latency = beat.cycle - end_accepted[stream];
    from_offer = beat.cycle - end_offered[stream];
    period = end_period[stream];
    $display("end of block: stream %0d period %0d latency %0d cycles from the last beat, %0d from the first offer",
             stream, period, latency, from_offer);
    period_ends[period]++;
    if (latency > period_worst[period])
      period_worst[period] = latency;
    if (from_offer > period_worst_offer[period])
      period_worst_offer[period] = from_offer;
    if (latency > worst) begin
      worst = latency;
      worst_stream = stream;
      worst_period = period;
    end
    if (from_offer > worst_from_offer)
      worst_from_offer = from_offer;
    if (latency >= FLUSH_BOUND)
      fail($sformatf("end-of-block flush of stream %0d (period %0d, draw %0d) took %0d cycles", stream, period,
                     current_draw, latency));
  endfunction

  // Mode and mark of the frame a stream sends in a period, or NONE
  function automatic int frame_plan(int stream, int period, output int mark);
    mark = 0;
    if (in_step[stream]) begin
      if (period > block_end[stream])
        return NONE;
      if (period == 0)
        mark = 1;
      else if (period == 3 || period == block_end[stream])
        mark = 2;
      return period < 4 ? MODE_S8 : MODE_S2;
    end
    if (period > block_end[stream])
      return NONE;
    if (period == block_start[stream])
      mark = 1;
    else if (period == block_end[stream])
      mark = 2;
    return MODE_S8;
  endfunction

  function automatic void shuffle(ref int list [STREAMS]);
    for (int i = STREAMS - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int keep = list[i];
      list[i] = list[j];
      list[j] = keep;
    end
  endfunction

  // One draw of roles, order and gaps from power-up to the drain
  task automatic flush_draw(int draw);
    int pick [STREAMS];
    logic [STREAMS-1:0] enables = '1;
    logic [31:0] drops;
    longint base;
    longint frames_before = frames_in;
    longint frames_offered = 0;

    current_draw = draw;

    // eight streams with blocks of their own, the rest in step
    foreach (pick[i])
      pick[i] = i;
    shuffle(pick);
    for (int i = 0; i < STREAMS; i++) begin
      int stream = pick[i];
      if (i < 8) begin
        in_step[stream] = 0;
        block_end[stream] = i < 6 ? 36 : 35;
        block_start[stream] = block_end[stream] - 3 - random_below(10);
      end else begin
        in_step[stream] = 1;
        block_end[stream] = 38 + (i - 8) / 8;
      end
      $display("draw %0d stream %0d: %s, block ends in period %0d%s", draw, stream,
               in_step[stream] ? "in step" : "own block", block_end[stream],
               in_step[stream] ? "" : $sformatf(", starts in period %0d", block_start[stream]));
    end
    foreach (order[i])
      order[i] = i;
    shuffle(order);
    for (int p = 0; p < PERIODS; p++) begin
      period_worst[p] = -1;
      period_worst_offer[p] = -1;
      period_ends[p] = 0;
    end
    end_waiting = '{default: 0};
    ends_seen = 0;
    ends_sent = 0;
    worst = -1;
    worst_from_offer = -1;
    ready_low = 0;
    ready_low_worst = 0;

    cycle_limit = cycle + PERIODS * PERIOD_CYCLES + 80000;
    out_ready = 1;
    reset_both();
    write_enables(enables);
    measuring = 1;
    watch_ready = 1;

    // 160 frames a period, frame k due at cycle base + 25.6 k
    @(negedge clk_core);
    base = cycle + 1;
    for (int p = 0; p < PERIODS; p++) begin
      if (shuffled && p > 0)
        shuffle(order);
      for (int j = 0; j < STREAMS; j++) begin
        int stream = order[j];
        int mark;
        int mode = frame_plan(stream, p, mark);
        longint due = base + (longint'(STREAMS * p + j) * 256 + 5) / 10;
        logic [63:0] samples [4];
        if (mode == NONE)
          continue;
        while (cycle + 1 < due)
          @(negedge clk_core);
        random_frame(samples);
        offer_period = p;
        send_frame(stream, mode, mark, samples, 5);
        frames_offered++;
      end
    end
    wait_quiet(5000, 60000);
    watch_ready = 0;
    measuring = 0;
    reg_read_word(DROPS, drops);

    $display("draw %0d", draw);
    $display("period  ends  worst from last beat  worst from first offer");
    for (int p = 0; p < PERIODS; p++)
      if (period_ends[p] > 0)
        $display("%6d %5d %21d %23d", p, period_ends[p], period_worst[p], period_worst_offer[p]);
    $display("draw %0d: worst latency %0d cycles (stream %0d, period %0d), %0d from the first offer; in_ready low for %0d cycles at most; %0d of %0d frames accepted; %0d dropped",
             draw, worst, worst_stream, worst_period, worst_from_offer, ready_low_worst, frames_in - frames_before,
             frames_offered, drops);

    for (int s = 0; s < STREAMS; s++)
      if (end_waiting[s])
        fail($sformatf("draw %0d: the end of block of stream %0d (period %0d) sent no out_last beat", draw, s,
                       end_period[s]));
    if (ends_sent != 152 * 2 + 8)
      fail($sformatf("draw %0d: %0d ends of block were accepted, 312 were sent", draw, ends_sent));
    if (frames_in - frames_before != frames_offered)
      fail($sformatf("draw %0d: %0d of %0d frames offered were accepted", draw, frames_in - frames_before,
                     frames_offered));
    if (drops != 0)
      fail($sformatf("draw %0d: the dropped-frame count reads %0d", draw, drops));

    all_worst.push_back(worst);
    all_from_offer.push_back(worst_from_offer);
    all_ready_low.push_back(ready_low_worst);
    all_drops.push_back(int'(drops));
    if (worst > case_worst) begin
      case_worst = worst;
      case_worst_text = $sformatf("worst_stream=%0d worst_period=%0d worst_draw=%0d", worst_stream, worst_period,
                                  draw);
    end
  endtask

  // Whether a late flush shows depends on the draw, so the case runs several
  longint all_worst [$];
  longint all_from_offer [$];
  longint all_ready_low [$];
  int all_drops [$];
  longint case_worst = -1;
  string case_worst_text = "";
  int draws = 3;

  function automatic string list_text(longint values [$]);
    string text = "";
    foreach (values[i])
      text = {text, i ? "," : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  task automatic flush_in_step();
    longint drop_values [$];
    void'($value$plusargs("draws=%d", draws));
    for (int draw = 0; draw < draws; draw++)
      flush_draw(draw);
    foreach (all_drops[i])
      drop_values.push_back(all_drops[i]);
    $display("FIGURES worst=%0d %s worst_by_draw=%s from_offer_by_draw=%s ready_low_by_draw=%s drops_by_draw=%s",
             case_worst, case_worst_text, list_text(all_worst), list_text(all_from_offer), list_text(all_ready_low),
             list_text(drop_values));
  endtask

  // ------------------------------------------------------------------
  // stream_symmetry

  localparam int SYMMETRY_STREAMS = 5;
  localparam int SYMMETRY_LE = 20;
  localparam int SYMMETRY_S8 = 264;
  localparam int SYMMETRY_S2 = 68;
  localparam int SYMMETRY_FRAMES = SYMMETRY_LE + SYMMETRY_S8 + SYMMETRY_S2;

  // Fewest beats the rules allow: 4 LE 1M periodic tracebacks and the
  // mode-change flush, then 3 coded periodic tracebacks of 2 beats and the
  // end-of-block flush in each block.
  localparam int SYMMETRY_MIN_BEATS = 4 + 1 + 2 * (3 * 2 + 1);

  bit stalling = 0;
  longint held_beats = 0;

  always @(posedge clk_core)
    if (stalling && out_valid && !out_ready)
      held_beats++;

  initial begin : output_stalls
    forever begin
      @(negedge clk_core);
      if (stalling && random_below(16) == 0) begin
        out_ready = 0;
        repeat (1 + random_below(24)) @(negedge clk_core);
        out_ready = 1;
      end
    end
  end

  function automatic int symmetry_mode(int frame, output int mark);
    mark = 0;
    if (frame < SYMMETRY_LE)
      return MODE_LE;
    if (frame < SYMMETRY_LE + SYMMETRY_S8) begin
      if (frame == SYMMETRY_LE)
        mark = 1;
      else if (frame == SYMMETRY_LE + SYMMETRY_S8 - 1)
        mark = 2;
      return MODE_S8;
    end
    if (frame == SYMMETRY_LE + SYMMETRY_S8)
      mark = 1;
    else if (frame == SYMMETRY_FRAMES - 1)
      mark = 2;
    return MODE_S2;
  endfunction

  function automatic bit same_beat(beat_t a, beat_t b);
    return a.data == b.data && a.count == b.count && a.start == b.start && a.last == b.last && a.mode == b.mode;
  endfunction

  task automatic stream_symmetry();
    int streams [SYMMETRY_STREAMS] = '{5, 77, 78, 79, 140};
    int copier = 6;
    int round_order [SYMMETRY_STREAMS];
    logic [STREAMS-1:0] enables = '0;
    logic [63:0] samples [4];
    logic [31:0] drops;
    logic [31:0] rdata;
    beat_t reference [$];
    beat_t found [$];
    string counts = "";
    string lasts = "";
    int fewest = -1;

    cycle_limit = 600000;
    out_ready = 1;
    reset_both();
    foreach (streams[i])
      enables[streams[i]] = 1;
    enables[copier] = 1;
    write_enables(enables);

    // The zero table decodes every frame to 0 bits, so a nonzero one is
    // committed first. Its copy waits for a frame, which comes from a stream
    // outside the comparison.
    for (int word = 0; word < 16; word++)
      reg_write_word(12'(word), next_random());
    reg_write_word(COMMIT, 1);
    send_random(copier, MODE_LE, 0);
    wait_quiet(200, 20000);
    reg_read_word(COMMIT, rdata);
    if (rdata[0])
      fail($sformatf("the commit still waits after a frame of stream %0d", copier));
    stalling = 1;

    // the same frames on every stream, in a new order each round
    round_order = streams;
    for (int f = 0; f < SYMMETRY_FRAMES; f++) begin
      int mark;
      int mode = symmetry_mode(f, mark);
      random_frame(samples);
      for (int i = SYMMETRY_STREAMS - 1; i > 0; i--) begin
        int j = random_below(i + 1);
        int keep = round_order[i];
        round_order[i] = round_order[j];
        round_order[j] = keep;
      end
      foreach (round_order[i])
        send_frame(round_order[i], mode, mark, samples, 3);
    end
    $display("cycle %0d: %0d frames sent on each of %0d streams", cycle, SYMMETRY_FRAMES, SYMMETRY_STREAMS);

    // drain
    stalling = 0;
    repeat (30) @(negedge clk_core);
    out_ready = 1;
    wait_quiet(3000, 60000);
    reg_read_word(DROPS, drops);

    stream_beats(streams[0], 0, reference);
    foreach (streams[s]) begin
      int ends = 0;
      stream_beats(streams[s], 0, found);
      foreach (found[i])
        ends += found[i].last;
      counts = {counts, s ? "," : "", $sformatf("%0d", found.size())};
      lasts = {lasts, s ? "," : "", $sformatf("%0d", ends)};
      if (fewest < 0 || found.size() < fewest)
        fewest = found.size();
      $display("stream %0d: %0d beats, %0d with out_last", streams[s], found.size(), ends);
    end
    show_beats($sformatf("stream %0d", streams[0]), reference);
    $display("FIGURES beats=%s lasts=%s fewest=%0d least_allowed=%0d held=%0d drops=%0d frames=%0d", counts,
             lasts, fewest, SYMMETRY_MIN_BEATS, held_beats, drops, frames_in);

    if (frames_in != SYMMETRY_FRAMES * SYMMETRY_STREAMS + 1)
      fail($sformatf("%0d frames accepted, %0d sent", frames_in, SYMMETRY_FRAMES * SYMMETRY_STREAMS + 1));
    if (drops != 0)
      fail($sformatf("the dropped-frame count reads %0d", drops));

    // every stream against the first
    for (int s = 1; s < SYMMETRY_STREAMS; s++) begin
      int i = 0;
      stream_beats(streams[s], 0, found);
      while (i < found.size() && i < reference.size() && same_beat(found[i], reference[i]))
        i++;
      if (i < found.size() && i < reference.size()) begin
        show_beats($sformatf("stream %0d", streams[s]), found);
        fail($sformatf("beat %0d of stream %0d differs from stream %0d's: %s, against %s", i, streams[s],
                       streams[0], beat_text(found[i]), beat_text(reference[i])));
      end else if (found.size() != reference.size()) begin
        show_beats($sformatf("stream %0d", streams[s]), found);
        fail($sformatf("stream %0d sent %0d beats and stream %0d %0d, beat %0d is the first without a match: %s",
                       streams[s], found.size(), streams[0], reference.size(), i,
                       beat_text(i < found.size() ? found[i] : reference[i])));
      end
    end

    if (fewest < SYMMETRY_MIN_BEATS)
      fail($sformatf("a stream sent only %0d beats, at least %0d are due", fewest, SYMMETRY_MIN_BEATS));
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    void'($value$plusargs("seed=%d", seed));
    $display("case %s", case_name);
    case (case_name)
      "table_reset": table_reset();
      "enable_toggle": enable_toggle();
      "flush_in_step": flush_in_step();
      "flush_in_step_shuffled": begin
        shuffled = 1;
        flush_in_step();
      end
      "stream_symmetry": stream_symmetry();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase
    finish_case();
  end

endmodule
