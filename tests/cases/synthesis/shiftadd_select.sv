// Part-select whose index is a truncated sum, as in the add-compare-select
// array's predecessor metrics. Yosys 0.69's peepopt (shiftadd) maps y wrongly
// for UNIT = 25 with group = 1.
module shiftadd_select #(
  parameter int UNIT = 25
) (
  input  logic [511:0] metrics,
  input  logic         group,
  output logic [7:0]   even_metric,
  output logic [7:0]   odd_metric
);

  logic [5:0] state;

  assign state = 6'((32'(group) << 6) + UNIT);
  assign even_metric = metrics[8*{state[4:0], 1'b0} +: 8];
  assign odd_metric = metrics[8*{state[4:0], 1'b1} +: 8];

endmodule
