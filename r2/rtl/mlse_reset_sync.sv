// Reset synchronizer and handshake gate
//
// The raw reset is shifted through three flops, so both its assertion and its
// release reach the units on a clock edge. The units re-time rst_n once more,
// and gate follows the second stage on assertion and that re-timed copy on
// release, so it closes one cycle before the units enter reset and opens one
// cycle after they leave it.

module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n,
  output logic gate
);

  logic [2:0] stage;
  logic       retimed;
  logic       gate_q;

  always_ff @(posedge clk) begin
    stage   <= {stage[1:0], rst_n_in};
    retimed <= stage[2];
    gate_q  <= stage[1] & retimed;
  end

  // Scan bypass
  assign rst_n = scan_mode ? rst_n_in : stage[2];
  assign gate  = scan_mode | gate_q;

endmodule
