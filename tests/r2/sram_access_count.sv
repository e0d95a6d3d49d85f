// Access count of each SRAM wrapper, bound in for RTL runs of the testbench

module sram_access_count (
  input logic clk,
  input logic en,
  input logic write,
  input logic gate_open
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned opened = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (en && write) writes <= writes + 1;
    if (en && !write) reads <= reads + 1;
    if (gate_open) opened <= opened + 1;
  end

  final $display("SRAM ACCESS %m cycles %0d reads %0d writes %0d gate open %0d", cycles, reads, writes, opened);

endmodule

// The gate passes an edge when either of its enables is high, so both are
// counted. This is the count that the macro's clock pin must match.
bind mlse_sram_256x128 sram_access_count u_access_count (
  .clk       (clk),
  .en        (en),
  .write     (write),
  .gate_open (u_gate.enable | u_gate.test_enable)
);
