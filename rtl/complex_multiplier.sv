// Signed complex multiplier, two pipeline stages.
// The first stage multiplies a by the low and the high half of b apart, which
// halves the depth of each partial-product tree, and the second adds the four
// half products of each part together with the rounding constant.
module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  // added to both parts, for a rounding shift by the user
  parameter int ROUNDING = 0
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a_real,
  input  logic signed [A_WIDTH-1:0]          a_imag,
  input  logic signed [B_WIDTH-1:0]          b_real,
  input  logic signed [B_WIDTH-1:0]          b_imag,
  output logic signed [A_WIDTH+B_WIDTH:0]    product_real,
  output logic signed [A_WIDTH+B_WIDTH:0]    product_imag
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT_WIDTH = A_WIDTH + HIGH_WIDTH;

  // halves of b, the low one unsigned
  logic signed [LOW_WIDTH:0]    real_low;
  logic signed [LOW_WIDTH:0]    imag_low;
  logic signed [HIGH_WIDTH-1:0] real_high;
  logic signed [HIGH_WIDTH-1:0] imag_high;

  assign real_low = {1'b0, b_real[LOW_WIDTH-1:0]};
  assign imag_low = {1'b0, b_imag[LOW_WIDTH-1:0]};
  assign real_high = b_real[B_WIDTH-1:LOW_WIDTH];
  assign imag_high = b_imag[B_WIDTH-1:LOW_WIDTH];

  // half products
  logic signed [LOW_PRODUCT_WIDTH-1:0]  real_real_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  imag_imag_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  real_imag_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  imag_real_low;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] real_real_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] imag_imag_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] real_imag_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] imag_real_high;

  always_ff @(posedge clk) begin
    real_real_low <= a_real * real_low;
    imag_imag_low <= a_imag * imag_low;
    real_imag_low <= a_real * imag_low;
    imag_real_low <= a_imag * real_low;
    real_real_high <= a_real * real_high;
    imag_imag_high <= a_imag * imag_high;
    real_imag_high <= a_real * imag_high;
    imag_real_high <= a_imag * real_high;
  end

  // sums
  logic signed [HIGH_PRODUCT_WIDTH+LOW_WIDTH-1:0] real_real_shifted;
  logic signed [HIGH_PRODUCT_WIDTH+LOW_WIDTH-1:0] imag_imag_shifted;
  logic signed [HIGH_PRODUCT_WIDTH+LOW_WIDTH-1:0] real_imag_shifted;
  logic signed [HIGH_PRODUCT_WIDTH+LOW_WIDTH-1:0] imag_real_shifted;

  assign real_real_shifted = {real_real_high, LOW_WIDTH'(0)};
  assign imag_imag_shifted = {imag_imag_high, LOW_WIDTH'(0)};
  assign real_imag_shifted = {real_imag_high, LOW_WIDTH'(0)};
  assign imag_real_shifted = {imag_real_high, LOW_WIDTH'(0)};

  always_ff @(posedge clk) begin
    product_real <= PRODUCT_WIDTH'(real_real_shifted) + PRODUCT_WIDTH'(real_real_low)
      - PRODUCT_WIDTH'(imag_imag_shifted) - PRODUCT_WIDTH'(imag_imag_low) + PRODUCT_WIDTH'(ROUNDING);
    product_imag <= PRODUCT_WIDTH'(real_imag_shifted) + PRODUCT_WIDTH'(real_imag_low)
      + PRODUCT_WIDTH'(imag_real_shifted) + PRODUCT_WIDTH'(imag_real_low) + PRODUCT_WIDTH'(ROUNDING);
  end

endmodule
