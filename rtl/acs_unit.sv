// Add-compare-select for one trellis state, 8-bit metrics compared modulo 256
module acs_unit (
  input  logic [7:0] metric_even,
  input  logic [7:0] metric_odd,
  input  logic [3:0] branch_even,
  input  logic [3:0] branch_odd,
  output logic [7:0] metric,
  output logic       decision
);

  logic [7:0] candidate_even;
  logic [7:0] candidate_odd;
  logic [7:0] difference;

  assign candidate_even = metric_even + {4'd0, branch_even};
  assign candidate_odd = metric_odd + {4'd0, branch_odd};

  // The spread of the metrics stays below 128, so the sign of the wrapped
  // difference orders the candidates. A tie keeps the even predecessor.
  assign difference = candidate_odd - candidate_even;
  assign decision = difference[7];
  assign metric = decision ? candidate_odd : candidate_even;

endmodule
