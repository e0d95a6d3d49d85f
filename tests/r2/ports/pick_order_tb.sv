// Port-level case of the 2.0 level on the order in which set-aside frames are served

module pick_order_tb;

  localparam int STREAMS = 160;
  localparam int REG_TIMEOUT = 400;
  localparam int READY_TIMEOUT = 64;
  localparam int MODE_LE = 0;
  localparam logic [11:0] ENABLE_BASE = 12'h020;
  localparam logic [11:0] DROPS = 12'h030;

  // An LE 1M stream's first periodic traceback is due at 32 steps
  localparam int FIRST_DUE_FRAME = 8;
  localparam int FILLERS = 12;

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
  logic out_ready = 1;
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
  longint cycle_limit = 2000000;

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
  logic [31:0] seed = 32'd11;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // transfers seen at the ports
  typedef struct packed {
    longint      cycle;
    logic [7:0]  stream;
    logic [15:0] data;
    logic [4:0]  count;
    logic        start;
    logic        last;
  } beat_t;

  beat_t beats [$];
  bit input_taken = 0;
  longint last_activity = 0;
  longint frames_in = 0;
  int frame_beats = 0;

  always @(posedge clk_core) begin
    cycle++;
    input_taken = in_valid && in_ready;
    if (input_taken) begin
      last_activity = cycle;
      if (in_first) begin
        frame_beats = 1;
      end else if (frame_beats > 0) begin
        frame_beats++;
        if (frame_beats == 4) begin
          frame_beats = 0;
          frames_in++;
        end
      end
    end
    if (out_valid && out_ready) begin
      last_activity = cycle;
      beats.push_back('{cycle: cycle, stream: out_stream, data: out_data, count: out_count, start: out_start,
                        last: out_last});
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog, still running after %0d cycles", cycle_limit));
      finish_case();
    end
  end

  // input source
  task automatic send_frame(int stream, int mode, int mark);
    for (int m = 0; m < 4; m++) begin
      in_valid = 1;
      in_first = m == 0;
      in_stream = 8'(stream);
      in_mode = 2'(mode);
      in_mark = 2'(mark);
      in_data = {next_random(), next_random()};
      do
        @(negedge clk_core);
      while (!input_taken);
      in_valid = 0;
      in_first = 0;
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

  task automatic write_enables(logic [STREAMS-1:0] enables);
    logic [31:0] rdata;
    for (int word = 0; word < 5; word++)
      reg_access(1, ENABLE_BASE + 12'(word), enables[32 * word +: 32], rdata);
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

  task automatic wait_quiet(int quiet, int limit);
    longint start = cycle;
    while (cycle - last_activity < quiet && cycle - start < limit)
      @(negedge clk_core);
    if (cycle - last_activity < quiet)
      fail($sformatf("port still busy after %0d cycles", limit));
  endtask

  function automatic string list_text(int values [$]);
    string text = "";
    foreach (values[i])
      text = {text, i ? "," : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // Round robin from the stream last served: the first waiting stream above
  // it, else the lowest waiting one
  function automatic int next_pick(int waiting [$], int last);
    int lowest = -1;
    int above = -1;
    foreach (waiting[i]) begin
      if (lowest < 0 || waiting[i] < lowest)
        lowest = waiting[i];
      if (waiting[i] > last && (above < 0 || waiting[i] < above))
        above = waiting[i];
    end
    return above >= 0 ? above : lowest;
  endfunction

  function automatic void expected_order(int roles [$], int leader, ref int order [$]);
    int waiting [$] = roles;
    int last = leader;
    order.delete();
    while (waiting.size() > 0) begin
      int pick = next_pick(waiting, last);
      int found [$] = waiting.find_first_index(x) with (x == pick);
      order.push_back(pick);
      waiting.delete(found[0]);
      last = pick;
    end
  endfunction

  function automatic bit member(int list [$], int stream);
    foreach (list[i])
      if (list[i] == stream)
        return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // pick_order

  string order_figures = "";
  int rounds = 0;
  int misses = 0;
  int all_drops = 0;

  // The 8th frame of each role stream follows its 7th at once, so it is set
  // aside behind the 7th's burst. It has no mark, so it waits while the
  // fillers keep the queue busy, and the picks then start above the leader.
  // Each 8th frame requests its stream's first periodic traceback. The first
  // finds the engine idle and the rest follow round robin from the stream
  // last served, so the beats leave in the pick order.
  task automatic pick_round(int round, int roles [$], int leader);
    int order [$];
    int seen [$];
    int fillers [$];
    int mark;
    int stream = 120;
    logic [31:0] drops;
    string text;

    expected_order(roles, leader, order);
    while (fillers.size() < FILLERS) begin
      if (!member(roles, stream) && stream != leader)
        fillers.push_back(stream);
      stream = (stream + 1) % STREAMS;
    end

    reset_both();
    write_enables('1);

    // role streams to 24 steps
    for (int f = 0; f < FIRST_DUE_FRAME - 2; f++)
      foreach (roles[i])
        send_frame(roles[i], MODE_LE, 0);
    repeat (100) @(negedge clk_core);

    // leader becomes the stream last served
    send_frame(leader, MODE_LE, 0);
    send_frame(leader, MODE_LE, 0);
    repeat (200) @(negedge clk_core);

    // set-aside frames held behind the fillers
    mark = beats.size();
    foreach (roles[i]) begin
      send_frame(roles[i], MODE_LE, 0);
      send_frame(roles[i], MODE_LE, 0);
    end
    foreach (fillers[i])
      send_frame(fillers[i], MODE_LE, 0);
    wait_quiet(1000, 20000);
    reg_access(0, DROPS, 0, drops);
    all_drops += int'(drops);
    if (drops != 0)
      fail($sformatf("round %0d: the dropped-frame count reads %0d", round, drops));

    for (int i = mark; i < beats.size(); i++)
      seen.push_back(int'(beats[i].stream));
    text = $sformatf("round %0d: leader %0d, set aside %s, expected %s, seen %s", round, leader, list_text(roles),
                     list_text(order), list_text(seen));
    $display("%s", text);
    rounds++;
    if (round < 6)
      order_figures = {order_figures, round ? " " : "", $sformatf("r%0d=%s", round, list_text(seen))};

    if (seen.size() != order.size()) begin
      misses++;
      fail($sformatf("round %0d: %0d beats for %0d set-aside frames (%s)", round, seen.size(), order.size(),
                     text));
      return;
    end
    for (int i = mark; i < beats.size(); i++)
      if (beats[i].count != 5'd16 || beats[i].last)
        fail($sformatf("round %0d: stream %0d beat with count %0d last %0d, a periodic beat of 16 expected",
                       round, beats[i].stream, beats[i].count, beats[i].last));
    foreach (order[i])
      if (seen[i] != order[i]) begin
        misses++;
        fail($sformatf("round %0d: beats in stream order %s, the round robin from stream %0d gives %s", round,
                       list_text(seen), leader, list_text(order)));
        break;
      end
  endtask

  task automatic pick_order();
    pick_round(0, '{5, 21, 30}, 10);
    pick_round(1, '{20, 21, 22}, 19);
    pick_round(2, '{5, 21, 100}, 2);
    pick_round(3, '{21, 159}, 7);
    pick_round(4, '{3, 21, 64, 130}, 12);
    pick_round(5, '{40, 41, 60}, 50);

    // Every stream in turn is the first pick above the leader, with a
    // higher stream waiting too. Only the first beat of a round is free of
    // the traceback engine's own round robin, so the sweep looks at that one.
    for (int stream = 1; stream < STREAMS; stream++) begin
      int higher = stream < STREAMS - 1 ? stream + 1 + (stream * 7) % (STREAMS - 1 - stream) : 3;
      pick_round(6 + stream - 1, '{stream, higher}, stream - 1);
    end

    $display("FIGURES rounds=%0d frames=%0d drops=%0d misses=%0d %s", rounds, frames_in, all_drops, misses,
             order_figures);
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    void'($value$plusargs("seed=%d", seed));
    $display("case %s", case_name);
    case (case_name)
      "pick_order": pick_order();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase
    finish_case();
  end

endmodule
