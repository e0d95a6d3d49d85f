// Clock buffer cell

module mlse_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx16f_ASAP7_75t_L u_cell (
    .Y (clk_out),
    .A (clk_in)
  );

endmodule
