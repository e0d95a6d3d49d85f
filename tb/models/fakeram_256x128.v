// Simulation model of the fakeram_256x128 macro with whole-word writes

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end

    // An unknown enable, write or address corrupts the whole array, as the macro would.
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && (ce_in !== 1'b1 || we_in !== 1'b0 || ^addr_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= 128'bx;
      end
    end
  end

endmodule
