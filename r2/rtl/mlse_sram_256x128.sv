// Single-port 256 x 128 SRAM macro with its own clock gate

module mlse_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro draws its clock energy on every edge, enabled or not, so it is
  // clocked only in cycles with an access. The gate is the only enable and
  // ce_in stays high, so rdata holds its last read between accesses.
  logic gated_clk;
  logic macro_clk;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  mlse_clock_buffer u_buffer (
    .clk_in  (gated_clk),
    .clk_out (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (1'b1)
  );

endmodule
