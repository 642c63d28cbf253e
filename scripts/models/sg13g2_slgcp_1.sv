// Functional model of the kit's integrated clock gate for Verilator runs
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
