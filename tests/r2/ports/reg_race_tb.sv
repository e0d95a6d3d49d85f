// Register access against a core reset that falls D after the internal acknowledge

module reg_race_tb;

  localparam int REG_TIMEOUT = 200;
  localparam real REG_PERIOD = 5.0;
  localparam int STEP_PS = 50;
  localparam int LAST_PS = 12000;
  localparam logic [31:0] READ_VALUE = 32'hA5A5_F00F;
  localparam logic [31:0] WRITE_VALUE = 32'h1234_5678;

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

  // Internal signals of the register file. A rename in the RTL stops the
  // build here, which fails the case.
  wire probe_ack = dut.u_regs.core_ack;
  wire [31:0] probe_rdata = dut.u_regs.core_rdata;
  wire probe_access = dut.u_regs.access;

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
      #(REG_PERIOD / 2);
    end
  end

  // verdict
  int errors = 0;
  string first_error = "";

  function automatic void fail(string reason);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: ERROR %s", $realtime, reason);
    if (errors == 1)
      first_error = reason;
  endfunction

  // Per request: reg_ack rises and accesses performed by clk_core
  int ack_rises = 0;
  int accesses = 0;

  always @(posedge clk_core)
    if (probe_access)
      accesses++;

  // reg_ack rises late in a core reset
  real reset_fall = 0;
  bit late_rise = 0;

  always @(negedge core_rst_n)
    reset_fall = $realtime;

  always @(posedge reg_ack) begin
    ack_rises++;
    if (!core_rst_n && $realtime >= reset_fall + 4 * REG_PERIOD)
      late_rise = 1;
  end

  // Read data must hold from the clk_core edge where core_ack rises to the
  // clk_reg edge where reg_ack rises. It is sampled on the opposite clk_core
  // edge, since core_rdata moves only on rising ones.
  bit held_armed = 0;
  bit held_check = 0;
  bit held_broken = 0;
  logic [31:0] held_value = 0;
  bit last_probe_ack = 0;
  int held_evaluations = 0;

  always @(negedge clk_core) begin
    if (held_armed && held_check) begin
      assert (probe_rdata == held_value)
        held_evaluations++;
      else
        held_broken = 1;
    end
    if (probe_ack && !last_probe_ack && !held_armed) begin
      held_armed = 1;
      held_value = probe_rdata;
    end
    last_probe_ack = probe_ack;
  end

  always @(posedge reg_ack) begin
    if (held_armed && held_check) begin
      assert (probe_rdata == held_value)
        held_evaluations++;
      else
        held_broken = 1;
    end
    held_armed = 0;
  end

  // register master
  bit timed_out = 0;
  bit stuck = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    rdata = reg_rdata;
    timed_out = !reg_ack;
    reg_req = 0;
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    stuck = reg_ack;
  endtask

  // Sets up address 0x000 with a plain write, checked on its own
  task automatic plain_write(input logic [11:0] address, input logic [31:0] data, output bit broken);
    logic [31:0] rdata;
    @(negedge clk_reg);
    ack_rises = 0;
    accesses = 0;
    reg_access(1, address, data, rdata);
    repeat (40) @(negedge clk_core);
    broken = timed_out || stuck || ack_rises != 1 || accesses != 1;
    if (broken)
      fail($sformatf("plain write to %03h: ack rises %0d, accesses %0d, timed out %0d", address, ack_rises,
                     accesses, timed_out || stuck));
  endtask

  // failures per check, by sweep
  int failures [3][5];
  int plain_failures [3];
  int points [3];
  string sweep_names [3] = '{"read", "write", "read_long"};
  string column_names [3] = '{"read     ", "write    ", "read_long"};

  task automatic sweep_point(int sweep, int delay_ps, int hold_ps);
    bit read = sweep != 1;
    logic [31:0] rdata;
    bit triggered = 0;
    bit check [5];

    if (read) begin
      bit broken;
      plain_write(12'h000, READ_VALUE, broken);
      plain_failures[sweep] += int'(broken);
    end

    // the access, with the core reset launched from its internal acknowledge
    @(negedge clk_reg);
    ack_rises = 0;
    accesses = 0;
    late_rise = 0;
    held_broken = 0;
    held_check = read;
    fork
      reg_access(!read, read ? 12'h000 : 12'h001, read ? 32'd0 : WRITE_VALUE, rdata);
      begin
        fork
          begin
            @(posedge probe_ack);
            #(delay_ps / 1000.0);
            core_rst_n = 0;
            triggered = 1;
            #(hold_ps / 1000.0);
            core_rst_n = 1;
          end
          #(REG_TIMEOUT * REG_PERIOD);
        join_any
        disable fork;
      end
    join
    if (!core_rst_n)
      core_rst_n = 1;
    repeat (60) @(negedge clk_core);
    held_check = 0;

    // (a) one acknowledge, in time; (b) whole data; (c) no late rise;
    // (d) one access; (e) read data held while the acknowledge crosses
    check[0] = !triggered || timed_out || stuck || ack_rises != 1;
    check[1] = read && !timed_out && rdata != READ_VALUE && rdata != 32'd0;
    check[2] = late_rise;
    check[3] = accesses != 1;
    check[4] = read && held_broken;
    points[sweep]++;
    for (int c = 0; c < 5; c++)
      if (check[c])
        failures[sweep][c]++;
    $display("%s D %0d ps: rdata %08h ack rises %0d accesses %0d%s%s%s%s%s%s", sweep_names[sweep], delay_ps,
             rdata, ack_rises, accesses, timed_out ? " timed-out" : "", check[0] ? " (a)" : "",
             check[1] ? " (b)" : "", check[2] ? " (c)" : "", check[3] ? " (d)" : "", check[4] ? " (e)" : "");
    if (check[0])
      fail($sformatf("%s D %0d ps: reg_ack rose %0d times%s", sweep_names[sweep], delay_ps, ack_rises,
                     timed_out || stuck ? ", the access timed out" : ""));
    if (check[1])
      fail($sformatf("%s D %0d ps: the read returned %08h", sweep_names[sweep], delay_ps, rdata));
    if (check[2])
      fail($sformatf("%s D %0d ps: reg_ack rose 20 ns or more into the core reset", sweep_names[sweep], delay_ps));
    if (check[3])
      fail($sformatf("%s D %0d ps: clk_core performed the access %0d times", sweep_names[sweep], delay_ps, accesses));
    if (check[4])
      fail($sformatf("%s D %0d ps: core_rdata changed before reg_ack rose", sweep_names[sweep], delay_ps));
  endtask

  initial begin : watchdog
    #2_000_000;
    $display("CASE reg_reset_race FAIL: watchdog, still running after 2 ms");
    $finish;
  end

  initial begin : main
    string summary = "";
    $display("case reg_reset_race, probing dut.u_regs.core_ack, dut.u_regs.core_rdata and dut.u_regs.access");

    repeat (8) @(negedge clk_reg);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (40) @(negedge clk_core);

    for (int delay = 0; delay <= LAST_PS; delay += STEP_PS)
      sweep_point(0, delay, 20000);
    for (int delay = 0; delay <= LAST_PS; delay += STEP_PS)
      sweep_point(1, delay, 20000);
    for (int delay = 0; delay <= LAST_PS; delay += 2 * STEP_PS)
      sweep_point(2, delay, 60000);

    $display("sweep      points  plain  (a)  (b)  (c)  (d)  (e)");
    for (int s = 0; s < 3; s++)
      $display("%s %7d %6d %4d %4d %4d %4d %4d", column_names[s], points[s],
               plain_failures[s], failures[s][0], failures[s][1], failures[s][2], failures[s][3], failures[s][4]);
    $display("assertion core_rdata_held evaluated %0d times", held_evaluations);
    for (int s = 0; s < 3; s++)
      summary = {summary, $sformatf(" %s=%0d:%0d/%0d/%0d/%0d/%0d", sweep_names[s], points[s],
                                    failures[s][0], failures[s][1], failures[s][2], failures[s][3], failures[s][4])};
    $display("FIGURES points:a/b/c/d/e%s", summary);

    if (held_evaluations == 0)
      fail("the assertion on core_rdata never ran");
    if (errors == 0)
      $display("CASE reg_reset_race PASS");
    else
      $display("CASE reg_reset_race FAIL: %s (%0d errors; per check, read a/b/c/d/e %0d/%0d/%0d/%0d/%0d, write %0d/%0d/%0d/%0d/%0d)",
               first_error, errors, failures[0][0], failures[0][1], failures[0][2], failures[0][3], failures[0][4],
               failures[1][0], failures[1][1], failures[1][2], failures[1][3], failures[1][4]);
    $finish;
  end

endmodule
