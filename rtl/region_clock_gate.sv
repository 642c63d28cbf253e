// Regional clock gate with its enable flop
module region_clock_gate #(
  parameter logic RESET_ENABLE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_request,
  input  logic test_mode,
  output logic enable,
  output logic gated_clk
);

  // The enable flop is an ordinary leaf of the ungated branch, placed beside
  // the gate, so that it is balanced with every other sink.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= RESET_ENABLE;
    end else begin
      enable <= enable_request;
    end
  end

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
