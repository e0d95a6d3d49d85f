// End-of-block flushes of all 160 streams within one period, +case=flush_all_streams

module flush_load_tb;

  localparam int STREAMS = 160;
  localparam int PERIODS = 48;
  localparam int END_PERIOD = 46;
  localparam int FLUSH_BOUND = 1024;
  localparam int BOUND_BASE = 676;
  localparam int BOUND_STEP = 172;
  localparam int BOUND_OTHERS = 2;
  localparam int REG_TIMEOUT = 400;
  localparam int READY_TIMEOUT = 64;
  localparam int MAX_GAP = 5;

  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] ENABLE_BASE = 12'h020;
  localparam logic [11:0] DROPS = 12'h030;

  localparam int MODE_S2 = 2;
  localparam int MARK_START = 1;
  localparam int MARK_END = 2;

  // The frame contents repeat in every draw and on every stream, so that the
  // beats below hold for each of them. They are the model's output
  // (release 1.2 rules) for these frames on one stream with the default table.
  localparam logic [31:0] CONTENT_SEED = 32'h2468ace1;
  localparam int COPIER = 0;
  localparam int EXPECTED_BEATS = 6;
  localparam logic [15:0] EXPECTED_DATA [EXPECTED_BEATS] = '{16'h3402, 16'h831e, 16'he01f, 16'hc085, 16'hfd7d,
                                                              16'h03b8};
  localparam int EXPECTED_COUNT [EXPECTED_BEATS] = '{16, 16, 16, 16, 16, 14};
  localparam bit EXPECTED_START [EXPECTED_BEATS] = '{1, 0, 0, 0, 0, 0};
  localparam bit EXPECTED_LAST [EXPECTED_BEATS] = '{0, 0, 0, 0, 0, 1};

  // default reference table, words 0x000 to 0x00F
  localparam logic [31:0] REFERENCE_TABLE [16] = '{
    32'h96B983E7, 32'hE783B996, 32'h96BA83E7, 32'hD28AB699, 32'h98498A2E, 32'hD276B768, 32'h994A8A2E, 32'hE77DBA6A,
    32'h674A762E, 32'h197D466A, 32'h6849762E, 32'h2E764968, 32'h6ABA7DE7, 32'h2E8A4A99, 32'h6AB97DE7, 32'h19834796};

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
  logic [31:0] seed = 32'd7;

  function automatic logic [31:0] step_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(step_random(seed) % 32'(limit));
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
  longint ready_low = 0;
  longint ready_low_worst = 0;
  longint ready_low_cycles = 0;
  bit watch_ready = 0;

  // end-of-block intervals of the current draw
  bit end_waiting [STREAMS];
  int ends_accepted [STREAMS];
  int lasts_taken [STREAMS];
  longint end_accepted [STREAMS];
  longint last_taken [STREAMS];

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
      end else if (frame_beats > 0) begin
        frame_beats++;
        if (frame_beats == 4) begin
          frame_beats = 0;
          frames_in++;
          if (frame_mode == MODE_S2 && frame_mark >= MARK_END) begin
            if (end_waiting[frame_stream])
              fail($sformatf("stream %0d ended a block before its last flush left", frame_stream));
            end_waiting[frame_stream] = 1;
            end_accepted[frame_stream] = cycle;
            ends_accepted[frame_stream]++;
          end
        end
      end
    end
    if (out_valid && out_ready) begin
      beat_t beat;
      int stream;
      stream = int'(out_stream);
      beat = '{cycle: cycle, stream: out_stream, mode: out_mode, data: out_data, count: out_count,
               start: out_start, last: out_last};
      last_activity = cycle;
      if (stream < STREAMS) begin
        beats.push_back(beat);
        if (beat.last) begin
          if (!end_waiting[stream])
            fail($sformatf("out_last with no end of block waiting: %s", beat_text(beat)));
          else begin
            end_waiting[stream] = 0;
            last_taken[stream] = cycle;
            lasts_taken[stream]++;
          end
        end
      end else begin
        fail($sformatf("beat of stream %0d, which does not exist", stream));
      end
    end
    if (watch_ready && core_rst_n) begin
      ready_low = in_ready ? 0 : ready_low + 1;
      ready_low_cycles += !in_ready;
      if (ready_low > ready_low_worst)
        ready_low_worst = ready_low;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog, still running after %0d cycles", cycle_limit));
      finish_case();
    end
  end

  function automatic string beat_text(beat_t beat);
    return $sformatf("stream %0d data %04h count %0d start %0d last %0d mode %0d cycle %0d", beat.stream,
                     beat.data, beat.count, beat.start, beat.last, beat.mode, beat.cycle);
  endfunction

  // input source
  task automatic idle_input();
    in_valid = 0;
    in_first = 0;
  endtask

  // One frame, each beat after a random gap of up to max_gap idle cycles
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
      do
        @(negedge clk_core);
      while (!input_taken);
      idle_input();
    end
  endtask

  // register master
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
  task automatic reset_both();
    int waited = 0;
    @(negedge clk_reg);
    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (8) @(negedge clk_reg);
    core_rst_n = 1;
    reg_rst_n = 1;
    @(negedge clk_core);
    while (!in_ready && waited < READY_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!in_ready)
      fail($sformatf("in_ready did not return within %0d cycles of a reset", READY_TIMEOUT));
  endtask

  // Waits until no beat has moved on either port for quiet cycles
  task automatic wait_quiet(int quiet, int limit);
    longint start = cycle;
    while (cycle - last_activity < quiet && cycle - start < limit)
      @(negedge clk_core);
    if (cycle - last_activity < quiet)
      fail($sformatf("port still busy after %0d cycles", limit));
  endtask

  // ------------------------------------------------------------------
  // flush_all_streams

  int order [STREAMS];
  logic [63:0] contents [PERIODS][4];

  function automatic void shuffle(ref int list [STREAMS]);
    for (int i = STREAMS - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int keep = list[i];
      list[i] = list[j];
      list[j] = keep;
    end
  endfunction

  function automatic void make_contents();
    logic [31:0] state = CONTENT_SEED;
    for (int p = 0; p < PERIODS; p++)
      for (int m = 0; m < 4; m++) begin
        logic [31:0] high = step_random(state);
        logic [31:0] low = step_random(state);
        contents[p][m] = {high, low};
      end
  endfunction

  // beats of one stream in the current draw
  function automatic void stream_beats(int stream, ref beat_t found [$]);
    found.delete();
    foreach (beats[i])
      if (int'(beats[i].stream) == stream)
        found.push_back(beats[i]);
  endfunction

  function automatic bit same_beat(beat_t a, beat_t b);
    return a.data == b.data && a.count == b.count && a.start == b.start && a.last == b.last && a.mode == b.mode;
  endfunction

  // whole-case figures
  longint case_worst = -1;
  longint case_margin = 0;
  bit case_margin_set = 0;
  int case_over = 0;
  int case_over_k_low = -1;
  int case_over_k_high = -1;
  int case_k_high = -1;
  int case_k_low = -1;
  int case_small_k = 0;
  string worst_by_draw = "";
  string margin_by_draw = "";
  string over_by_draw = "";
  string k_by_draw = "";
  string waiting_by_draw = "";
  string ready_by_draw = "";

  function automatic string listed(string list, string item);
    return list == "" ? item : {list, ",", item};
  endfunction

  // One draw from power-up: its own stream order and beat gaps
  task automatic flush_draw(int draw);
    logic [STREAMS-1:0] enables;
    logic [63:0] copy_frame [4];
    logic [31:0] rdata;
    logic [31:0] drops;
    longint base;
    longint due [PERIODS * STREAMS];
    longint frames_before;
    longint frames_offered = 0;
    int waiting_worst = 1;
    int waiting_period = 0;
    longint latency [STREAMS];
    int others [STREAMS];
    longint worst = -1;
    int worst_stream = 0;
    longint margin = 0;
    int margin_stream = 0;
    int over = 0;
    int small_k = 0;
    int k_high = -1;
    int k_low = -1;
    bit checked = 1;
    beat_t reference [$];
    beat_t found [$];

    foreach (order[i])
      order[i] = i;
    shuffle(order);
    $display("draw %0d order: %p", draw, order);

    beats.delete();
    end_waiting = '{default: 0};
    ends_accepted = '{default: 0};
    lasts_taken = '{default: 0};
    ready_low = 0;
    ready_low_worst = 0;
    ready_low_cycles = 0;

    cycle_limit = cycle + (PERIODS + 24) * 4096;
    out_ready = 1;
    reset_both();

    // The copy of the committed table waits for a frame, which comes from a
    // stream whose enable is then cleared and set again for a new sequence.
    for (int word = 0; word < 16; word++)
      reg_write_word(12'(word), REFERENCE_TABLE[word]);
    reg_write_word(COMMIT, 1);
    enables = '0;
    enables[COPIER] = 1;
    write_enables(enables);
    for (int m = 0; m < 4; m++)
      copy_frame[m] = {step_random(seed), step_random(seed)};
    send_frame(COPIER, MODE_S2, 0, copy_frame, 0);
    wait_quiet(200, 20000);
    reg_read_word(COMMIT, rdata);
    if (rdata[0])
      fail($sformatf("draw %0d: the commit still waits after a frame of stream %0d", draw, COPIER));
    write_enables('0);
    write_enables('1);
    frames_before = frames_in;
    if (beats.size() != 0)
      fail($sformatf("draw %0d: the frame that copies the table sent %0d beats", draw, beats.size()));
    beats.delete();
    watch_ready = 1;

    // 160 frames a period, frame n due at cycle base + 25.6 n
    @(negedge clk_core);
    base = cycle + 1;
    foreach (due[n])
      due[n] = base + (longint'(n) * 256 + 5) / 10;
    for (int p = 0; p < PERIODS; p++)
      for (int j = 0; j < STREAMS; j++) begin
        int n = STREAMS * p + j;
        int mark = p == 0 ? MARK_START : p == END_PERIOD ? MARK_END : 0;
        int waiting = 1;
        while (cycle + 1 < due[n])
          @(negedge clk_core);
        send_frame(order[j], MODE_S2, mark, contents[p], MAX_GAP);
        frames_offered++;

        // frames due while this one was still being offered
        for (int later = n + 1; later < PERIODS * STREAMS && due[later] <= cycle; later++)
          waiting++;
        if (waiting > waiting_worst) begin
          waiting_worst = waiting;
          waiting_period = p;
        end
      end
    wait_quiet(5000, 80000);
    watch_ready = 0;
    reg_read_word(DROPS, drops);

    // input
    if (frames_in - frames_before != frames_offered)
      fail($sformatf("draw %0d: %0d of %0d frames offered were accepted", draw, frames_in - frames_before,
                     frames_offered));
    if (drops != 0)
      fail($sformatf("draw %0d: the dropped-frame count reads %0d", draw, drops));
    if (waiting_worst > 1)
      fail($sformatf("draw %0d: %0d frames waited to be offered at once in period %0d, so the input fell behind its plan (in_ready low for %0d cycles at most)",
                     draw, waiting_worst, waiting_period, ready_low_worst));

    // bits, every stream against the model's beats and against stream 0
    stream_beats(0, reference);
    for (int s = 0; s < STREAMS; s++) begin
      int i = 0;
      stream_beats(s, found);
      while (i < found.size() && i < EXPECTED_BEATS && found[i].data == EXPECTED_DATA[i]
             && int'(found[i].count) == EXPECTED_COUNT[i] && found[i].start == EXPECTED_START[i]
             && found[i].last == EXPECTED_LAST[i] && int'(found[i].mode) == MODE_S2)
        i++;
      if (i < found.size() && i < EXPECTED_BEATS)
        fail($sformatf("draw %0d: beat %0d of stream %0d differs from the model's: %s, model data %04h count %0d start %0d last %0d mode %0d",
                       draw, i, s, beat_text(found[i]), EXPECTED_DATA[i], EXPECTED_COUNT[i], EXPECTED_START[i],
                       EXPECTED_LAST[i], MODE_S2));
      else if (found.size() != EXPECTED_BEATS)
        fail($sformatf("draw %0d: stream %0d sent %0d beats, the model %0d", draw, s, found.size(),
                       EXPECTED_BEATS));
      if (s > 0) begin
        i = 0;
        while (i < found.size() && i < reference.size() && same_beat(found[i], reference[i]))
          i++;
        if (i < found.size() && i < reference.size())
          fail($sformatf("draw %0d: beat %0d of stream %0d differs from stream 0's: %s, against %s", draw, i, s,
                         beat_text(found[i]), beat_text(reference[i])));
        else if (found.size() != reference.size())
          fail($sformatf("draw %0d: stream %0d sent %0d beats and stream 0 %0d", draw, s, found.size(),
                         reference.size()));
      end
    end

    // every end of block and its out_last
    for (int s = 0; s < STREAMS; s++)
      if (ends_accepted[s] != 1 || lasts_taken[s] != 1) begin
        fail($sformatf("draw %0d: stream %0d had %0d end-of-block frames accepted and %0d out_last beats taken",
                       draw, s, ends_accepted[s], lasts_taken[s]));
        checked = 0;
      end

    // latency and the others in flight
    if (checked) begin
      for (int i = 0; i < STREAMS; i++) begin
        latency[i] = last_taken[i] - end_accepted[i];
        others[i] = 0;
        for (int j = 0; j < STREAMS; j++)
          if (j != i && end_accepted[j] <= last_taken[i] && end_accepted[i] <= last_taken[j])
            others[i]++;
      end
      for (int i = 0; i < STREAMS; i++) begin
        longint allowed = BOUND_BASE + BOUND_STEP * others[i];
        $display("draw %0d stream %0d: end accepted at %0d, out_last at %0d, latency %0d, k %0d, bound %0d",
                 draw, i, end_accepted[i], last_taken[i], latency[i], others[i], allowed);
        if (latency[i] > worst) begin
          worst = latency[i];
          worst_stream = i;
        end
        if (i == 0 || allowed - latency[i] < margin) begin
          margin = allowed - latency[i];
          margin_stream = i;
        end
        if (k_high < 0 || others[i] > k_high)
          k_high = others[i];
        if (k_low < 0 || others[i] < k_low)
          k_low = others[i];
        if (latency[i] > FLUSH_BOUND) begin
          over++;
          case_over++;
          if (case_over_k_low < 0 || others[i] < case_over_k_low)
            case_over_k_low = others[i];
          if (others[i] > case_over_k_high)
            case_over_k_high = others[i];
        end
        if (others[i] <= BOUND_OTHERS) begin
          small_k++;
          if (latency[i] > FLUSH_BOUND)
            fail($sformatf("draw %0d: the flush of stream %0d took %0d cycles with %0d others in flight", draw, i,
                           latency[i], others[i]));
        end
        if (latency[i] > allowed)
          fail($sformatf("draw %0d: the flush of stream %0d took %0d cycles, over %0d + %0d x %0d = %0d", draw, i,
                         latency[i], BOUND_BASE, BOUND_STEP, others[i], allowed));
      end
    end

    $display("draw %0d: worst latency %0d (stream %0d), worst margin %0d (stream %0d), %0d over %0d cycles, k %0d to %0d, %0d with k <= %0d; %0d frames waited at most (period %0d), in_ready low for %0d cycles at most and %0d in all; %0d of %0d frames accepted, %0d dropped",
             draw, worst, worst_stream, margin, margin_stream, over, FLUSH_BOUND, k_low, k_high, small_k,
             BOUND_OTHERS, waiting_worst, waiting_period, ready_low_worst, ready_low_cycles, frames_in - frames_before,
             frames_offered, drops);

    if (worst > case_worst)
      case_worst = worst;
    if (checked && (!case_margin_set || margin < case_margin)) begin
      case_margin = margin;
      case_margin_set = 1;
    end
    if (k_high > case_k_high)
      case_k_high = k_high;
    if (case_k_low < 0 || (k_low >= 0 && k_low < case_k_low))
      case_k_low = k_low;
    case_small_k += small_k;
    worst_by_draw = listed(worst_by_draw, $sformatf("%0d", worst));
    margin_by_draw = listed(margin_by_draw, checked ? $sformatf("%0d", margin) : "none");
    over_by_draw = listed(over_by_draw, $sformatf("%0d", over));
    k_by_draw = listed(k_by_draw, $sformatf("%0d-%0d", k_low, k_high));
    waiting_by_draw = listed(waiting_by_draw, $sformatf("%0d", waiting_worst));
    ready_by_draw = listed(ready_by_draw, $sformatf("%0d", ready_low_worst));
  endtask

  int draws = 4;

  task automatic flush_all_streams();
    void'($value$plusargs("draws=%d", draws));
    make_contents();
    for (int draw = 0; draw < draws; draw++)
      flush_draw(draw);
    $display("FIGURES worst_latency=%0d worst_margin=%s over_1024=%0d over_1024_k=%0d-%0d largest_k=%0d smallest_k=%0d k_le_2=%0d worst_by_draw=%s margin_by_draw=%s over_by_draw=%s k_by_draw=%s waiting_by_draw=%s ready_low_by_draw=%s",
             case_worst, case_margin_set ? $sformatf("%0d", case_margin) : "none", case_over, case_over_k_low,
             case_over_k_high, case_k_high, case_k_low, case_small_k, worst_by_draw, margin_by_draw,
             over_by_draw, k_by_draw, waiting_by_draw, ready_by_draw);
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    void'($value$plusargs("seed=%d", seed));
    $display("case %s", case_name);
    case (case_name)
      "flush_all_streams": flush_all_streams();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase
    finish_case();
  end

endmodule
