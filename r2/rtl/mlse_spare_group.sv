// Spare cells for metal-only changes

module mlse_spare_group (
  input  logic clk,
  input  logic test_enable
);

  // Inputs are tied low and outputs left open until an ECO wires them in
  INVx2_ASAP7_75t_L u_inv0 (
    .Y (),
    .A (1'b0)
  );

  INVx2_ASAP7_75t_L u_inv1 (
    .Y (),
    .A (1'b0)
  );

  BUFx2_ASAP7_75t_L u_buf0 (
    .Y (),
    .A (1'b0)
  );

  BUFx2_ASAP7_75t_L u_buf1 (
    .Y (),
    .A (1'b0)
  );

  NAND2x1_ASAP7_75t_L u_nand (
    .Y (),
    .A (1'b0),
    .B (1'b0)
  );

  NOR2x1_ASAP7_75t_L u_nor (
    .Y (),
    .A (1'b0),
    .B (1'b0)
  );

  AOI22x1_ASAP7_75t_L u_aoi (
    .Y  (),
    .A1 (1'b0),
    .A2 (1'b0),
    .B1 (1'b0),
    .B2 (1'b0)
  );

  OAI22x1_ASAP7_75t_L u_oai (
    .Y  (),
    .A1 (1'b0),
    .A2 (1'b0),
    .B1 (1'b0),
    .B2 (1'b0)
  );

  DFFHQNx1_ASAP7_75t_L u_flop (
    .QN  (),
    .D   (1'b0),
    .CLK (clk)
  );

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (1'b0),
    .test_enable (test_enable),
    .gated_clk   ()
  );

endmodule
