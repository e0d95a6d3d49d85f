// Top-level testbench of oahu_mlse, run with +test=<run>

module oahu_mlse_tb;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_EXPECTS = 1 << 16;
  localparam int MAX_WRITES = 4096;
  localparam int STREAMS = 256;
  localparam int PHASES = 8;

  localparam logic [31:0] IDENTIFICATION = 32'h4D4C_5345;
  localparam logic [31:0] CONTROL_RESET = 32'h0013_0314;
  localparam logic [31:0] CONTROL_FIELDS = 32'h007F_7777;

  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_LONG = 2;

  localparam int GO_ON = 0;
  localparam int DRAIN = 1;
  localparam int RESET_BUSY = 2;
  localparam int RESET_IDLE = 3;

  localparam int PROGRESS_LIMIT = 20000;
  localparam int REG_TIMEOUT = 20;
  localparam int FLUSH_BOUND = 1024;
  localparam real THROUGHPUT_FLOOR = 160.0;
  localparam int ERROR_LIMIT = 8;

  // ports
  logic clk_core;
  logic clk_reg;
  logic core_rst_n;
  logic reg_rst_n;
  logic in_valid;
  wire in_ready;
  logic [63:0] in_data;
  logic [7:0] in_stream;
  logic [1:0] in_mode;
  logic in_first;
  logic [1:0] in_mark;
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire out_valid;
  logic out_ready;
  wire [15:0] out_data;
  wire [7:0] out_stream;
  wire [1:0] out_mode;
  wire [4:0] out_count;
  wire out_start;
  wire out_last;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  oahu_mlse dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_stream(in_stream),
    .in_mode(in_mode),
    .in_first(in_first),
    .in_mark(in_mark),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_stream(out_stream),
    .out_mode(out_mode),
    .out_count(out_count),
    .out_start(out_start),
    .out_last(out_last),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test = "";
  bit verbose = 0;
  real core_period = 0.9765625;
  int stall_mode = STALL_NONE;
  bit never_idle = 0;
  bit flush_bound_on = 0;
  bit measure_throughput = 0;
  bit need_full_stall = 0;
  int hold_phase = -1;
  int hold_frames = 0;
  int transition [PHASES];

  // case files, entry 0 holds the count
  logic [87:0] beat_file [0:MAX_BEATS];
  logic [35:0] expect_file [0:MAX_EXPECTS];
  logic [47:0] write_file [0:MAX_WRITES];
  int beat_total = 0;
  int expect_total = 0;
  int write_total = 0;
  int phase_count = 0;
  int phase_first_beat [PHASES + 1];
  int phase_first_write [PHASES + 1];

  // expected beats, one linked list a stream
  int next_entry [0:MAX_EXPECTS];
  int cursor [STREAMS];
  int outstanding [PHASES];
  int current_phase = 0;
  int received = 0;
  int lost = 0;

  // register image
  logic [31:0] table_image [16];
  logic [31:0] case_table [16];
  bit table_scrambled [16];
  logic [31:0] control_image = CONTROL_RESET;
  logic [159:0] enable_image = '0;
  bit commit_written = 0;
  int frames_since_commit = 0;

  // frame assembly seen at the input
  bit frame_open = 0;
  int frame_beats = 0;
  bit frame_bad = 0;
  logic [7:0] frame_stream = '0;
  logic [1:0] frame_mode = '0;
  logic [1:0] frame_mark = '0;
  int drop_count = 0;

  // flush latency
  bit flush_waiting [STREAMS];
  longint flush_from [STREAMS];
  longint flush_worst = 0;
  int flush_measured = 0;

  // core side state
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint last_progress = 0;
  bit input_taken = 0;
  int accepted = 0;
  int core_edges_in_reset = 0;
  int core_edges_after_release = 99;
  int gate_margin = 4;
  bit judging = 0;
  bit in_ready_expected_back = 0;
  int in_ready_wait = 0;
  realtime core_release_time = 0;
  bit offer_at_release = 0;
  int core_resets = 0;

  // register side state
  int reg_edges_in_reset = 0;
  realtime reg_ack_time = 0;
  bit cut_writes = 0;
  int reg_resets = 0;

  // throughput window
  int window_first = 0;
  int window_last = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  int window_start_count = 0;
  int window_end_count = 0;
  bit window_open = 0;

  // long stalls
  int full_stall_streak = 0;
  int full_stall_best = 0;
  bit sending = 0;
  bit shadow_scrambled = 0;
  int busy_checks = 0;
  bit holding = 0;
  int phase_frames = 0;
  int hold_checks = 0;

  int error_count = 0;
  longint first_error_cycle = 0;
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;
  logic [31:0] stall_noise = 32'h1234_5678;

  function automatic void fail(string text);
    if (error_count == 0)
      first_error_cycle = cycle;
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic logic [63:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    return noise;
  endfunction

  // field access
  function automatic int beat_phase(int i);
    return int'(beat_file[i][79:77]);
  endfunction

  function automatic int beat_idle(int i);
    return int'(beat_file[i][87:80]);
  endfunction

  function automatic int expect_stream(int e);
    return int'(expect_file[e][32:25]);
  endfunction

  function automatic int expect_phase(int e);
    return int'(expect_file[e][35:33]);
  endfunction

  function automatic int write_phase(int w);
    return int'(write_file[w][47:44]);
  endfunction

  function automatic string expect_text(int e);
    logic [35:0] entry = expect_file[e];
    return $sformatf("stream %0d data %04h count %0d start %0d last %0d mode %0d",
                     entry[32:25], entry[15:0], entry[20:16], entry[21], entry[22], entry[24:23]);
  endfunction

  function automatic int pending_through(int phase);
    int total = 0;
    for (int p = 0; p <= phase && p < PHASES; p++)
      total += outstanding[p];
    return total;
  endfunction

  function automatic void show_pending();
    int shown = 0;
    for (int s = 0; s < STREAMS && shown < 4; s++)
      if (cursor[s] >= 0) begin
        $display("  still expected: %s (phase %0d)", expect_text(cursor[s]), expect_phase(cursor[s]));
        shown++;
      end
  endfunction

  // clocks
  initial begin : core_clock
    longint edges = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9765625;
    clk_core = 0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // clk_reg starts off any clk_core edge and drifts against it
  initial begin : reg_clock
    clk_reg = 0;
    #1.3127;
    forever begin
      clk_reg = ~clk_reg;
      #2.5;
    end
  end

  // settings of each run
  function automatic void choose_run();
    for (int p = 0; p < PHASES; p++)
      transition[p] = DRAIN;
    case (test)
      "le1m_offset": stall_mode = STALL_RANDOM;
      "coded_s8": stall_mode = STALL_RANDOM;
      "coded_s2_packet": flush_bound_on = 1;
      "mode_change": stall_mode = STALL_RANDOM;
      "enable": stall_mode = STALL_RANDOM;
      "table_commit": begin
        stall_mode = STALL_RANDOM;
        transition[1] = GO_ON;
      end
      "backpressure": begin
        stall_mode = STALL_LONG;
        need_full_stall = 1;
        hold_phase = 1;
        hold_frames = 120;
      end
      "core_reset": begin
        stall_mode = STALL_RANDOM;
        transition[1] = RESET_BUSY;
        transition[2] = RESET_IDLE;
      end
      "reg_reset": begin
        stall_mode = STALL_RANDOM;
        transition[1] = GO_ON;
      end
      "broken": stall_mode = STALL_RANDOM;
      "flush_priority": flush_bound_on = 1;
      "workload": begin
        never_idle = 1;
        measure_throughput = 1;
      end
      default: fail($sformatf("unknown run '%s'", test));
    endcase
  endfunction

  // case files
  task automatic load_cases();
    string folder = {"tests/cases/", test, "/"};
    int previous;

    for (int i = 0; i <= MAX_BEATS; i++)
      beat_file[i] = '1;
    for (int e = 0; e <= MAX_EXPECTS; e++)
      expect_file[e] = '1;
    for (int w = 0; w <= MAX_WRITES; w++)
      write_file[w] = '1;

    $readmemh({folder, "beats.hex"}, beat_file);
    $readmemh({folder, "expect.hex"}, expect_file);
    $readmemh({folder, "regs.hex"}, write_file);

    beat_total = count_of("beats.hex", int'(beat_file[0]), beat_file[0] == '1, MAX_BEATS);
    expect_total = count_of("expect.hex", int'(expect_file[0]), expect_file[0] == '1, MAX_EXPECTS);
    write_total = count_of("regs.hex", int'(write_file[0]), write_file[0] == '1, MAX_WRITES);
    if (beat_total == 0)
      fail({folder, "beats.hex is missing or holds no beat"});
    for (int i = 1; i <= beat_total; i++)
      if (beat_file[i] == '1) begin
        fail($sformatf("beats.hex ends at entry %0d of %0d", i - 1, beat_total));
        break;
      end
    for (int e = 1; e <= expect_total; e++)
      if (expect_file[e] == '1) begin
        fail($sformatf("expect.hex ends at entry %0d of %0d", e - 1, expect_total));
        break;
      end
    if (beat_total < MAX_BEATS && beat_file[beat_total + 1] != '1)
      fail("beats.hex holds more entries than its count");
    if (expect_total < MAX_EXPECTS && expect_file[expect_total + 1] != '1)
      fail("expect.hex holds more entries than its count");
    for (int w = 1; w <= write_total; w++)
      if (write_file[w] == '1) begin
        fail($sformatf("regs.hex ends at entry %0d of %0d", w - 1, write_total));
        break;
      end
    if (write_total < MAX_WRITES && write_file[write_total + 1] != '1)
      fail("regs.hex holds more entries than its count");

    // phases
    phase_count = 1;
    previous = 0;
    for (int i = 1; i <= beat_total; i++) begin
      if (beat_phase(i) < previous)
        fail($sformatf("beats.hex entry %0d goes back to phase %0d", i, beat_phase(i)));
      previous = beat_phase(i);
      if (previous + 1 > phase_count)
        phase_count = previous + 1;
    end
    previous = 0;
    for (int w = 1; w <= write_total; w++) begin
      if (write_phase(w) < previous || write_phase(w) >= PHASES)
        fail($sformatf("regs.hex entry %0d has phase %0d", w, write_phase(w)));
      previous = write_phase(w);
      if (previous + 1 > phase_count)
        phase_count = previous + 1;
    end
    for (int e = 1; e <= expect_total; e++)
      if (expect_phase(e) + 1 > phase_count)
        phase_count = expect_phase(e) + 1;

    for (int p = 0; p <= PHASES; p++) begin
      phase_first_beat[p] = beat_total + 1;
      phase_first_write[p] = write_total + 1;
    end
    for (int i = beat_total; i >= 1; i--)
      for (int p = 0; p <= beat_phase(i); p++)
        phase_first_beat[p] = i;
    for (int w = write_total; w >= 1; w--)
      for (int p = 0; p <= write_phase(w) && p < PHASES; p++)
        phase_first_write[p] = w;

    // expected beats by stream
    for (int s = 0; s < STREAMS; s++)
      cursor[s] = -1;
    for (int p = 0; p < PHASES; p++)
      outstanding[p] = 0;
    for (int e = expect_total; e >= 1; e--) begin
      next_entry[e] = cursor[expect_stream(e)];
      cursor[expect_stream(e)] = e;
      outstanding[expect_phase(e)]++;
    end
  endtask

  function automatic int count_of(string name, int header, bit missing, int limit);
    if (missing) begin
      fail({"tests/cases/", test, "/", name, " is missing or empty"});
      return 0;
    end
    if (header < 0 || header > limit) begin
      fail($sformatf("%s gives %0d entries, more than the bench holds", name, header));
      return 0;
    end
    return header;
  endfunction

  // output side: out_ready
  int stall_left = 0;
  longint stall_cycle = 0;
  bit quiet_check = 0;

  always @(negedge clk_core) begin
    stall_noise = {stall_noise[30:0], stall_noise[31] ^ stall_noise[21] ^ stall_noise[1] ^ stall_noise[0]};
    stall_cycle++;
    if (!judging || holding)
      out_ready = 0;
    else if (quiet_check || stall_mode == STALL_NONE)
      out_ready = 1;
    else if (stall_mode == STALL_RANDOM) begin
      if (stall_left > 0) begin
        out_ready = 0;
        stall_left--;
      end else if (stall_noise[5:0] == 0) begin
        out_ready = 0;
        stall_left = int'(stall_noise[13:8]);
      end else
        out_ready = stall_noise[7:6] != 0;
    end else
      out_ready = (stall_cycle % 9000) >= 6000;
  end

  // core clock monitor
  always @(posedge clk_core) begin
    cycle++;
    input_taken = 0;

    // reset windows
    if (!core_rst_n) begin
      core_edges_in_reset++;
      core_edges_after_release = 0;
      if (core_edges_in_reset >= gate_margin)
        judging = 1;
      if (core_edges_in_reset >= gate_margin && (in_ready || out_valid))
        fail($sformatf("port open %0d cycles into core reset (in_ready %0d out_valid %0d)",
                       core_edges_in_reset, in_ready, out_valid));
    end else begin
      core_edges_in_reset = 0;
      if (core_edges_after_release < 99)
        core_edges_after_release++;
      if (core_edges_after_release <= 3 && (in_ready || out_valid))
        fail($sformatf("port open %0d cycles after core reset release", core_edges_after_release));
      if (in_ready_expected_back) begin
        if (in_ready) begin
          in_ready_expected_back = 0;
          if (offer_at_release && !in_valid)
            fail("bench offered no beat in the first in_ready cycle");
        end else if (++in_ready_wait > 64)
          fail("in_ready did not return within 64 cycles of core reset release");
      end
    end

    // input transfers
    if (judging && in_valid && in_ready) begin
      input_taken = 1;
      last_progress = cycle;
      if (core_rst_n && core_edges_after_release > 3)
        input_seen();
    end

    if (window_open) begin
      if (!in_valid)
        fail("source went idle inside the throughput window");
    end

    // output transfers
    if (judging && out_valid && out_ready) begin
      last_progress = cycle;
      output_seen();
    end

    // back-pressure depth
    if (!out_ready && in_valid && !in_ready)
      full_stall_streak++;
    else begin
      if (full_stall_streak > full_stall_best)
        full_stall_best = full_stall_streak;
      full_stall_streak = 0;
    end

    // watchdogs
    if (cycle - last_progress > PROGRESS_LIMIT && error_count == 0) begin
      fail($sformatf("time-out, no transfer for %0d cycles (%0d beats in, %0d out, in_valid %0d in_ready %0d out_valid %0d)",
                     PROGRESS_LIMIT, accepted, received, in_valid, in_ready, out_valid));
      show_pending();
    end
    if (cycle > cycle_limit && error_count == 0)
      fail($sformatf("watchdog, run still going after %0d cycles", cycle_limit));
    if (error_count > 0 && (cycle - first_error_cycle > 2000 || error_count >= ERROR_LIMIT))
      finish_run();
  end

  task automatic input_seen();
    accepted++;
    if (in_first) begin
      if (frame_open && !frame_bad)
        count_drop();
      frame_open = 1;
      frame_beats = 1;
      frame_stream = in_stream;
      frame_mode = in_mode;
      frame_mark = in_mark;
      frame_bad = in_stream > 159 || in_mode == 3 || !enable_image[in_stream];
      if (frame_bad)
        count_drop();
    end else if (frame_open) begin
      frame_beats++;
      if (frame_beats == 4) begin
        frame_open = 0;
        phase_frames++;
        if (!frame_bad) begin
          frames_since_commit++;
          if (frame_mode != 0 && frame_mark >= 2) begin
            flush_waiting[frame_stream] = 1;
            flush_from[frame_stream] = cycle;
          end
        end
      end
    end
  endtask

  function automatic void count_drop();
    if (drop_count < 16'hFFFF)
      drop_count++;
  endfunction

  task automatic output_seen();
    int s = int'(out_stream);
    int e = cursor[s];
    logic [35:0] got;
    got = {3'b0, out_stream, out_mode, out_last, out_start, out_count, out_data};

    if (e < 0 || expect_phase(e) > current_phase) begin
      fail($sformatf("unexpected beat: stream %0d data %04h count %0d start %0d last %0d mode %0d",
                     out_stream, out_data, out_count, out_start, out_last, out_mode));
      return;
    end
    if (got[32:0] != expect_file[e][32:0]) begin
      fail($sformatf("mismatch, got stream %0d data %04h count %0d start %0d last %0d mode %0d",
                     out_stream, out_data, out_count, out_start, out_last, out_mode));
      $display("  expected %s (entry %0d, phase %0d)", expect_text(e), e, expect_phase(e));
    end
    cursor[s] = next_entry[e];
    outstanding[expect_phase(e)]--;
    received++;

    if (out_last) begin
      if (flush_waiting[s]) begin
        longint latency = cycle - flush_from[s];
        flush_waiting[s] = 0;
        flush_measured++;
        if (latency > flush_worst)
          flush_worst = latency;
        if (flush_bound_on && latency >= FLUSH_BOUND)
          fail($sformatf("end-of-block flush of stream %0d took %0d cycles", s, latency));
      end
    end
  endtask

  // register clock monitor
  always @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_edges_in_reset++;
      if (reg_edges_in_reset >= gate_margin && reg_ack)
        fail($sformatf("reg_ack high %0d clk_reg cycles into register reset", reg_edges_in_reset));
    end else begin
      reg_edges_in_reset = 0;
      if (reg_ack)
        last_progress = cycle;
    end
  end

  // four-phase handshake
  property ack_answers_request;
    @(posedge clk_reg) disable iff (!reg_rst_n)
      !reg_req && !reg_ack |=> !reg_ack;
  endproperty

  property ack_held_while_request;
    @(posedge clk_reg) disable iff (!reg_rst_n)
      reg_req && reg_ack |=> reg_ack;
  endproperty

  property read_data_held;
    @(posedge clk_reg) disable iff (!reg_rst_n)
      reg_ack && $past(reg_ack) |-> $stable(reg_rdata);
  endproperty

  property write_reads_zero;
    @(posedge clk_reg) disable iff (!reg_rst_n)
      reg_ack && reg_write && reg_req |-> reg_rdata == 0;
  endproperty

  assert property (ack_answers_request)
    else fail("reg_ack rose with no request");
  assert property (ack_held_while_request)
    else fail("reg_ack fell while reg_req was high");
  assert property (read_data_held)
    else fail("reg_rdata changed while reg_ack was high");
  assert property (write_reads_zero)
    else fail("reg_rdata not 0 on a write");

  // decided-bit port holds while stalled
  property output_held;
    @(posedge clk_core) disable iff (!core_rst_n)
      out_valid && !out_ready |=> out_valid && $stable({out_data, out_stream, out_mode, out_count, out_start, out_last});
  endproperty

  property count_in_range;
    @(posedge clk_core) disable iff (!core_rst_n)
      out_valid |-> out_count <= 16 && (out_data >> out_count) == 0;
  endproperty

  assert property (output_held)
    else fail("out_* changed while out_valid was high and out_ready low");
  assert property (count_in_range)
    else fail($sformatf("out_data %04h has bits above out_count %0d", out_data, out_count));

  // input source
  task automatic idle_input();
    logic [63:0] junk = next_noise();
    in_valid = 0;
    in_data = junk;
    in_stream = junk[7:0];
    in_mode = junk[9:8];
    in_first = junk[10];
    in_mark = junk[12:11];
  endtask

  task automatic offer_beat(int i);
    in_valid = 1;
    in_data = beat_file[i][63:0];
    in_stream = beat_file[i][71:64];
    in_mode = beat_file[i][73:72];
    in_mark = beat_file[i][75:74];
    in_first = beat_file[i][76];
  endtask

  // A beat that is already on the port (offered across a reset) keeps its
  // place and gets no idle cycles in front of it. From beat cut on, the
  // source stops inside the first frame that has two beats in, leaving the
  // port to a reset in the same cycle.
  task automatic send_beats(int first, int last, bit first_offered, int cut = 0);
    for (int i = first; i < last; i++) begin
      if (cut > 0 && i >= cut && frame_open && frame_beats == 2)
        return;
      if (!never_idle && !(first_offered && i == first))
        repeat (beat_idle(i)) begin
          idle_input();
          @(negedge clk_core);
        end
      offer_beat(i);
      if (i == window_first && measure_throughput) begin
        window_open = 1;
        window_start_cycle = cycle;
        window_start_count = accepted;
      end
      do
        @(negedge clk_core);
      while (!input_taken);
      if (i == window_last && window_open) begin
        window_open = 0;
        window_end_cycle = cycle;
        window_end_count = accepted;
      end
    end
    idle_input();
  endtask

  // register master
  task automatic reg_start(bit write, logic [11:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic reg_finish(input logic [11:0] address, output logic [31:0] rdata, input int timeout);
    int waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < timeout);
    rdata = reg_rdata;
    reg_ack_time = $realtime;
    if (verbose)
      $display("%0.3f ns: %s %03h data %08h rdata %08h ack %0d", $realtime, reg_write ? "write" : "read",
               address, reg_wdata, rdata, reg_ack);
    if (!reg_ack)
      fail($sformatf("no reg_ack for the access to address %03h", address));

    // The master may keep reg_req up for a while after reg_ack, and the block
    // must neither start the access again nor drop reg_ack meanwhile.
    if (next_noise() % 4 == 0)
      repeat (int'(next_noise() % 12)) @(negedge clk_reg);
    reg_req = 0;
    idle_registers();
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stayed high after reg_req fell, address %03h", address));
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int timeout = REG_TIMEOUT);
    @(negedge clk_reg);
    reg_start(write, address, data);
    reg_finish(address, rdata, timeout);
  endtask

  task automatic idle_registers();
    logic [63:0] junk = next_noise();
    reg_write = junk[63];
    reg_addr = junk[43:32];
    reg_wdata = junk[31:0];
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1, address, data, rdata);
    note_write(address, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    reg_access(0, address, 0, rdata);
    if ((rdata & mask) != (expected & mask))
      fail($sformatf("%s: address %03h read %08h, expected %08h under mask %08h", what, address, rdata, expected, mask));
  endtask

  // An access cut by a register reset, before or after reg_ack rose. The
  // same request goes out again in the first clk_reg cycle after release.
  task automatic reg_access_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input bit after_ack, input int hold, output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_start(write, address, data);
    if (after_ack)
      while (!reg_ack && waited < REG_TIMEOUT) begin
        @(negedge clk_reg);
        waited++;
      end
    else
      repeat (2) @(negedge clk_reg);
    reg_rst_n = 0;
    gate_margin = 4;
    reg_req = 0;
    idle_registers();
    repeat (hold) @(negedge clk_reg);
    reg_rst_n = 1;
    reg_start(write, address, data);
    reg_finish(address, rdata, REG_TIMEOUT);
    reg_resets++;
  endtask

  // register image
  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    if (address < 12'h010)
      table_image[address[3:0]] = data;
    else if (address == 12'h010) begin
      if (data[0]) begin
        commit_written = 1;
        frames_since_commit = 0;
      end
    end else if (address == 12'h011)
      control_image = data & CONTROL_FIELDS;
    else if (address >= 12'h020 && address <= 12'h024)
      enable_image[32 * (address - 12'h020) +: 32] = data;
  endfunction

  function automatic void core_reset_image();
    for (int w = 0; w < 16; w++) begin
      table_image[w] = 0;
      case_table[w] = 0;
      table_scrambled[w] = 0;
    end
    control_image = CONTROL_RESET;
    enable_image = '0;
    commit_written = 0;
    drop_count = 0;
    frame_open = 0;
    frame_beats = 0;
    for (int s = 0; s < STREAMS; s++)
      flush_waiting[s] = 0;
  endfunction

  task automatic check_register(logic [11:0] address);
    if (address < 12'h010)
      reg_expect(address, table_image[address[3:0]], '1, "shadow table");
    else if (address == 12'h010 || address == 12'h031)
      ;
    else if (address == 12'h011)
      reg_expect(address, control_image, CONTROL_FIELDS, "control");
    else if (address >= 12'h020 && address <= 12'h024)
      reg_expect(address, enable_image[32 * (address - 12'h020) +: 32], '1, "stream enables");
    else if (address == 12'h030)
      check_drops();
    else if (address == 12'h03F)
      reg_expect(address, IDENTIFICATION, '1, "identification");
    else
      reg_expect(address, 0, '1, "unused address");
  endtask

  task automatic check_drops();
    logic [31:0] rdata;
    reg_access(0, 12'h030, 0, rdata);
    if (int'(rdata[15:0]) != drop_count)
      fail($sformatf("drop counter reads %0d, expected %0d", rdata[15:0], drop_count));
  endtask

  task automatic check_all_registers();
    for (int w = 0; w < 16; w++)
      check_register(12'(w));
    check_register(12'h011);
    for (int w = 0; w < 5; w++)
      check_register(12'h020 + 12'(w));
    check_drops();
    check_register(12'h03F);
  endtask

  // a phase's writes, then a read of every address written
  task automatic write_phase_registers(int phase);
    bit written [0:4095];
    int index = 0;
    for (int a = 0; a < 4096; a++)
      written[a] = 0;
    for (int w = phase_first_write[phase]; w < phase_first_write[phase + 1]; w++) begin
      logic [11:0] address = write_file[w][43:32];
      logic [31:0] data = write_file[w][31:0];
      logic [31:0] rdata;
      if (address < 12'h010) begin
        case_table[address[3:0]] = data;
        table_scrambled[address[3:0]] = 0;
      end
      if (address == 12'h010 && data[0])
        restore_shadow();
      if (cut_writes && index < 2) begin
        reg_access_reset(1, address, data, index == 1, index == 0 ? 4 : 6, rdata);
        note_write(address, data);
      end else
        reg_write_word(address, data);
      written[address] = 1;
      index++;
    end
    for (int a = 0; a < 4096; a++)
      if (written[a])
        check_register(12'(a));
  endtask

  // Once the commit of phase 0 has been served, the shadow table is
  // overwritten with random words during traffic. Outputs must not change,
  // and a later commit of the case gets its own shadow words back first.
  task automatic scramble_shadow();
    logic [31:0] rdata;
    wait (frames_since_commit >= 4 || !sending);
    if (!sending)
      return;
    for (int tries = 0; tries < 40; tries++) begin
      reg_access(0, 12'h010, 0, rdata);
      if (!rdata[0])
        break;
    end
    if (rdata[0]) begin
      fail("commit still waiting four frames after it was written");
      return;
    end
    commit_written = 0;
    shadow_scrambled = 1;
    for (int w = 0; w < 16; w++) begin
      reg_write_word(12'(w), next_noise() >> 32);
      table_scrambled[w] = 1;
    end
    for (int w = 0; w < 16; w++)
      check_register(12'(w));
  endtask

  task automatic restore_shadow();
    for (int w = 0; w < 16; w++)
      if (table_scrambled[w]) begin
        reg_write_word(12'(w), case_table[w]);
        table_scrambled[w] = 0;
      end
  endtask

  // unused addresses, some of them aliases of used ones if decoding were partial
  task automatic probe_unused_addresses();
    logic [11:0] unused [10] = '{12'h012, 12'h01F, 12'h025, 12'h02F, 12'h032, 12'h03E,
                                  12'h040, 12'h410, 12'h820, 12'hFFF};
    foreach (unused[k]) begin
      reg_write_word(unused[k], 32'hFFFF_FFFF);
      check_register(unused[k]);
    end
    reg_write_word(12'h030, 32'h0000_FFFF);
    reg_write_word(12'h03F, 32'h0000_0000);
    check_all_registers();
  endtask

  task automatic wait_busy_clear();
    logic [31:0] rdata;
    for (int tries = 0; tries < 300; tries++) begin
      reg_access(0, 12'h031, 0, rdata);
      if (!rdata[0])
        return;
    end
    fail("status still busy long after the last expected beat");
  endtask

  task automatic wait_outputs(int phase);
    while (pending_through(phase) > 0)
      @(negedge clk_core);
  endtask

  // Drained means every expected beat received and no frame, burst or
  // traceback left, so that register writes land between bursts.
  task automatic drain(int phase);
    wait_outputs(phase);
    if (!frame_open)
      wait_busy_clear();
    check_drops();
    if (commit_written && frames_since_commit >= 2) begin
      reg_expect(12'h010, 0, 32'h1, "commit still waiting after traffic");
      commit_written = 0;
    end
  endtask

  task automatic forget_phases(int phase);
    for (int s = 0; s < STREAMS; s++)
      while (cursor[s] >= 0 && expect_phase(cursor[s]) <= phase) begin
        outstanding[expect_phase(cursor[s])]--;
        cursor[s] = next_entry[cursor[s]];
        lost++;
      end
  endtask

  // Core reset. With offer set, the beat is put on the port once the gate
  // must have closed and held there, so that the first in_ready cycle after
  // release takes it. A read started inside the reset must wait for its end.
  task automatic core_reset(int hold, bit busy, int offer);
    realtime asserted;
    core_rst_n = 0;
    gate_margin = 4;
    asserted = $realtime;
    core_release_time = 0;
    core_reset_image();
    idle_input();
    fork
      begin
        for (int edge_count = 1; edge_count <= hold; edge_count++) begin
          @(negedge clk_core);
          if (edge_count == 4 && offer > 0)
            offer_beat(offer);
        end
        core_rst_n = 1;
        core_release_time = $realtime;
        in_ready_expected_back = 1;
        in_ready_wait = 0;
        offer_at_release = offer > 0;
        forget_phases(current_phase);
      end
      if (busy) begin
        logic [31:0] rdata;
        repeat (6) @(negedge clk_core);
        reg_access(0, 12'h011, 0, rdata, REG_TIMEOUT + hold);
        if (core_release_time < asserted || reg_ack_time <= core_release_time)
          fail("register read completed while clk_core was in reset");
        if ((rdata & CONTROL_FIELDS) != CONTROL_RESET)
          fail($sformatf("control read %08h across core reset, expected reset value %08h", rdata, CONTROL_RESET));
      end
    join
    core_resets++;
  endtask

  // reads cut by a register reset while beats flow
  task automatic cut_reads(int size);
    logic [31:0] rdata;
    int start = accepted;
    wait (accepted >= start + size / 3);
    reg_access_reset(0, 12'h03F, 0, 0, 5, rdata);
    if (rdata != IDENTIFICATION)
      fail($sformatf("identification read %08h after register reset", rdata));
    wait (accepted >= start + 2 * size / 3);
    reg_access_reset(0, 12'h021, 0, 1, 4, rdata);
    if (rdata != enable_image[32 +: 32])
      fail($sformatf("enables read %08h after register reset, expected %08h", rdata, enable_image[32 +: 32]));
  endtask

  // status during a stall that has filled every buffer
  task automatic probe_busy();
    while (sending) begin
      wait (full_stall_streak >= 500 || !sending);
      if (sending) begin
        reg_expect(12'h031, 1, 32'h1, "status not busy with every buffer full");
        busy_checks++;
        wait (full_stall_streak == 0 || !sending);
      end
    end
  endtask

  // The case blocks the head of the descriptor queue behind a stream whose
  // traceback cannot start, then offers frames of other streams. in_ready may
  // only fall once the queue is full, so at least hold_frames whole frames of
  // the phase must be in by then.
  task automatic hold_output();
    holding = 1;
    wait (full_stall_streak >= 1000 || !sending);
    if (!sending)
      fail("the phase went in without the port closing behind the blocked stream");
    else if (phase_frames < hold_frames)
      fail($sformatf("in_ready fell with %0d frames of the phase in, before the %0d that fill the queue", phase_frames, hold_frames));
    $display("port closed with %0d frames of phase %0d in", phase_frames, current_phase);
    holding = 0;
    hold_checks++;
  endtask

  task automatic finish_run();
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors", test, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // sequence of a run
  initial begin : main
    bit offered;
    int kind;
    int first;
    int last;
    int offer;
    real window_us;
    real throughput;
    bit reset_behind;

    offered = 0;

    core_rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    reg_req = 0;
    out_ready = 0;
    idle_input();
    idle_registers();
    gate_margin = 6;
    for (int s = 0; s < STREAMS; s++) begin
      flush_waiting[s] = 0;
      flush_from[s] = 0;
    end
    for (int w = 0; w < 16; w++) begin
      table_image[w] = '0;
      case_table[w] = '0;
      table_scrambled[w] = 0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "";
    verbose = $test$plusargs("verbose");
    choose_run();
    load_cases();
    if (error_count > 0)
      finish_run();
    cycle_limit = 100000 + 64 * longint'(beat_total) * (stall_mode == STALL_LONG ? 3 : 1);
    if (measure_throughput) begin
      window_first = phase_first_beat[phase_count - 1];
      window_last = beat_total;
      window_first += (window_last - window_first) / 4;
    end

    // power-on reset of both domains
    repeat (40) @(negedge clk_core);
    core_rst_n = 1;
    core_release_time = $realtime;
    repeat (3) @(negedge clk_reg);
    reg_rst_n = 1;
    check_register(12'h03F);
    check_register(12'h011);
    check_register(12'h020);
    check_drops();

    for (int p = 0; p < phase_count; p++) begin
      kind = p + 1 < phase_count ? transition[p + 1] : DRAIN;
      first = phase_first_beat[p];
      last = phase_first_beat[p + 1];
      current_phase = p;
      if (verbose)
        $display("%0.3f ns: phase %0d, beats %0d to %0d", $realtime, p, first, last - 1);
      cut_writes = test == "reg_reset" && p == 1;
      write_phase_registers(p);
      if (test == "broken" && p == 0)
        probe_unused_addresses();

      sending = 1;
      phase_frames = 0;
      fork
        begin
          if (kind == RESET_BUSY)
            send_beats(first, last, offered, first + 7 * (last - first) / 10);
          else
            send_beats(first, last, offered);
          sending = 0;
        end
        if (p == 0)
          scramble_shadow();
        if (test == "reg_reset" && p == 1)
          cut_reads(last - first);
        if (need_full_stall)
          probe_busy();
        if (p == hold_phase)
          hold_output();
      join
      offered = 0;

      case (kind)
        DRAIN: begin
          drain(p);
          if (reset_behind) begin
            check_all_registers();
            reset_behind = 0;
          end
        end
        RESET_BUSY: begin
          offer = 0;
          if (phase_first_write[p + 2] == phase_first_write[p + 1] && last <= beat_total && beat_phase(last) == p + 1)
            offer = last;
          core_reset(48, 1, offer);
          offered = offer > 0;
          reset_behind = 1;
        end
        RESET_IDLE: begin
          drain(p);
          @(negedge clk_core);
          core_reset(4, 0, 0);
          check_all_registers();
        end
        default: ;
      endcase
    end

    // nothing more may come
    current_phase = PHASES;
    drain(PHASES - 1);
    quiet_check = 1;
    repeat (1000) @(negedge clk_core);
    check_all_registers();

    if (measure_throughput) begin
      window_us = (window_end_cycle - window_start_cycle) * core_period / 1000.0;
      if (window_end_count - window_start_count < 1000 || window_us <= 0)
        fail("throughput window too short to measure");
      else begin
        throughput = (window_end_count - window_start_count) / window_us;
        $display("FIGURE throughput_msym_s %0.1f", throughput);
        if (throughput < THROUGHPUT_FLOOR)
          fail($sformatf("throughput %0.1f Msym/s is below the %0.0f of 160 streams", throughput, THROUGHPUT_FLOOR));
      end
    end
    if (flush_bound_on) begin
      if (flush_measured == 0)
        fail("no end-of-block flush was measured");
      $display("flush latency: %0d measured, worst %0d cycles", flush_measured, flush_worst);
    end
    if (need_full_stall) begin
      if (full_stall_best < 1000 || busy_checks == 0)
        fail($sformatf("no stall filled every buffer (in_ready low for at most %0d cycles)", full_stall_best));
      $display("longest full stall: %0d cycles", full_stall_best);
    end
    if (hold_phase >= 0 && hold_checks == 0)
      fail("no phase held out_ready low");
    if (!shadow_scrambled)
      fail("phase 0 ended before the shadow table could be overwritten");
    if (test == "core_reset" && core_resets != 2)
      fail($sformatf("core reset run made %0d resets instead of 2", core_resets));
    if (test == "reg_reset" && reg_resets != 4)
      fail($sformatf("register reset run made %0d resets instead of 4", reg_resets));
    $display("%s: %0d beats in, %0d beats out, %0d lost around resets, %0d frames dropped, %0d cycles",
             test, accepted, received, lost, drop_count, cycle);
    finish_run();
  end

endmodule
