// Bank clock gate, enabled within the cycle
module bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // There is no enable flop. The enable settles from registered state early
  // in the cycle, and the cell's latch holds it while clk is high.
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
