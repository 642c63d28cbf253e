// Bank gate that passes every edge, for the enable check
module bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  assign gated_clk = clk;

  initial begin
    $display("bank_gates: gate %m");
  end

endmodule
