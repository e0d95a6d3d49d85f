// Single-port 256 x 128 SRAM macro

module mlse_sram_256x128 (
  input  logic         clk,
  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (en)
  );

endmodule
