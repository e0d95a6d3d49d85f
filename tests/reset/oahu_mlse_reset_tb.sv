// Four-state reset of an oahu_mlse netlist, from X with the clocks running

`timescale 1ns/1ps

module oahu_mlse_reset_tb;

  localparam real CORE_PERIOD = 0.9765625;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_OFFSET = 1.3127;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int ACK_TIMEOUT = 32;
  localparam int RUN_CYCLES = 200;
  localparam logic [31:0] IDENTIFICATION = 32'h4D4C_5345;
  localparam int ERROR_LIMIT = 8;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire         in_ready;
  wire         out_valid;
  wire  [15:0] out_data;
  wire  [7:0]  out_stream;
  wire  [1:0]  out_mode;
  wire  [4:0]  out_count;
  wire         out_start;
  wire         out_last;
  wire  [15:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  oahu_mlse dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (64'd0),
    .in_stream  (8'd0),
    .in_mode    (2'd0),
    .in_first   (1'b0),
    .in_mark    (2'd0),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_stream (out_stream),
    .out_mode   (out_mode),
    .out_count  (out_count),
    .out_start  (out_start),
    .out_last   (out_last),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  initial $timeformat(-9, 3, " ns", 0);

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%t: %s", $realtime, message);
    end
  endtask

  // Handshake outputs
  // They are judged from SETTLE_CYCLES edges after each reset is asserted,
  // by which time the synchronizer has closed the gates.
  bit core_judged = 1'b0;
  bit reg_judged = 1'b0;

  always @(negedge clk_core) begin
    if (core_judged) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
      end else if (!core_rst_n && (in_ready || out_valid)) begin
        fail($sformatf("in_ready %b, out_valid %b in core reset", in_ready, out_valid));
      end else if (out_valid) begin
        fail("out_valid with no input");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_judged) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is X");
      end else if (!reg_rst_n && reg_ack) begin
        fail("reg_ack in register reset");
      end
    end
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_judged = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    reg_judged = 1'b1;
  end

  // Reset, release and a first register read
  int waited;
  bit ready_seen = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n && in_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    #(REG_PERIOD / 4);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    @(posedge clk_reg);
    #(REG_PERIOD / 4);
    reg_req = 1'b1;
    reg_addr = 12'h03F;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack %0d clk_reg cycles after the request", ACK_TIMEOUT));
    end else if (reg_rdata !== IDENTIFICATION) begin
      fail($sformatf("identification reads %h", reg_rdata));
    end
    #(REG_PERIOD / 4);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stays up after the request falls");
    end

    repeat (RUN_CYCLES) @(posedge clk_core);
    if (!ready_seen) begin
      fail("in_ready never rose after the reset");
    end

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
