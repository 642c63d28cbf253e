// Signed complex multiplier, two pipeline stages
module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a_real,
  input  logic signed [A_WIDTH-1:0]          a_imag,
  input  logic signed [B_WIDTH-1:0]          b_real,
  input  logic signed [B_WIDTH-1:0]          b_imag,
  output logic signed [A_WIDTH+B_WIDTH:0]    product_real,
  output logic signed [A_WIDTH+B_WIDTH:0]    product_imag
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [PRODUCT_WIDTH-1:0] real_real;
  logic signed [PRODUCT_WIDTH-1:0] imag_imag;
  logic signed [PRODUCT_WIDTH-1:0] real_imag;
  logic signed [PRODUCT_WIDTH-1:0] imag_real;

  // partial products
  always_ff @(posedge clk) begin
    real_real <= a_real * b_real;
    imag_imag <= a_imag * b_imag;
    real_imag <= a_real * b_imag;
    imag_real <= a_imag * b_real;
  end

  // sums
  always_ff @(posedge clk) begin
    product_real <= real_real - imag_imag;
    product_imag <= real_imag + imag_real;
  end

endmodule
