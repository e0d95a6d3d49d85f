// Access count of each SRAM wrapper, bound in for RTL runs of the testbench

module sram_access_count (
  input logic clk,
  input logic en,
  input logic write
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (en && write) writes <= writes + 1;
    if (en && !write) reads <= reads + 1;
  end

  final $display("SRAM ACCESS %m cycles %0d reads %0d writes %0d", cycles, reads, writes);

endmodule

bind mlse_sram_256x128 sram_access_count u_access_count (
  .clk   (clk),
  .en    (en),
  .write (write)
);
