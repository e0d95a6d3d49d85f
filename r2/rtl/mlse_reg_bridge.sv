// Register port and its four-phase crossing into clk_core
//
// The clk_reg side captures an access, raises a request level that is
// synchronized into clk_core, and waits for the synchronized acknowledge of
// mlse_regs. The access fields are held in flops without reset while the
// request is up, so a clk_reg reset cannot change them under a request that
// clk_core may still see. A new request starts only once the acknowledge of
// the last one has fallen, which also covers a request forgotten by a clk_reg
// reset.

module mlse_reg_bridge (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic rst_q;

  always_ff @(posedge clk_reg) begin
    rst_q <= reg_rst_n;
  end

  // Crossings
  logic request;
  logic ack_sync;

  mlse_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_core),
    .d   (request),
    .q   (core_req)
  );

  mlse_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_reg),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Handshake
  logic start;
  logic finish;

  assign start  = reg_req & ~reg_ack & ~request & ~ack_sync;
  assign finish = request & ack_sync;

  always_ff @(posedge clk_reg) begin
    if (!rst_q) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Access fields
  logic field_clk;

  mlse_clock_gate u_field_gate (
    .clk         (clk_reg),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    core_write <= reg_write;
    core_addr  <= reg_addr;
    core_wdata <= reg_wdata;
  end

  always_ff @(posedge clk_reg) begin
    if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
