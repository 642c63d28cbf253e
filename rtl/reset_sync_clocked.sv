// Reset synchronizer that both asserts and releases on the second clock edge
module reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // no reset, so the output moves only at clock edges
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // test_mode hands the reset pin straight to the flops for scan
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
