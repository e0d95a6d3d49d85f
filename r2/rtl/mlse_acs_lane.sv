// Radix-2 add-compare-select on 9-bit modulo metrics

module mlse_acs_lane (
  input  logic [8:0] metric0,
  input  logic [8:0] metric1,
  input  logic [5:0] branch0,
  input  logic [5:0] branch1,
  output logic [8:0] metric_out,
  output logic       decision
);

  logic [8:0] candidate0;
  logic [8:0] candidate1;
  logic [8:0] difference;

  assign candidate0 = metric0 + {3'd0, branch0};
  assign candidate1 = metric1 + {3'd0, branch1};

  // The difference is summed from the four operands, so it does not wait
  // for the candidate adders.
  assign difference = metric1 - metric0 + {3'd0, branch1} - {3'd0, branch0};

  assign decision   = ~difference[8] & (difference[7:0] != 8'd0);
  assign metric_out = decision ? candidate1 : candidate0;

endmodule
