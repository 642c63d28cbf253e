// Lag products of the sync unit on one shared multiplier.
// For the lag at the head of the queue the multiplier forms, one a cycle,
// the six products of y[m] conj(y[m-8]) and |y[m]|^2, which are summed and
// divided by 256. The head is popped with its last product, so a new lag
// starts every six cycles. The multiplier takes three stages, products
// with each nibble of the second operand, then with each byte, then the
// whole. The sums take two more stages.
module sync_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  // queue head: current {Q, I}, past {Q, I}
  input  logic               head_valid,
  input  logic [31:0]        head_current,
  input  logic [31:0]        head_past,
  output logic               head_pop,

  output logic               result_valid,
  output logic signed [24:0] correlation_real,
  output logic signed [24:0] correlation_imag,
  output logic [23:0]        power
);

  localparam logic [2:0] LAST_STEP = 3'd5;

  logic signed [15:0] current_real;
  logic signed [15:0] current_imag;
  logic signed [15:0] past_real;
  logic signed [15:0] past_imag;

  assign current_real = head_current[15:0];
  assign current_imag = head_current[31:16];
  assign past_real = head_past[15:0];
  assign past_imag = head_past[31:16];

  // product order: re = ac + bd, im = bc - ad, power = aa + bb
  logic [2:0] step;

  assign head_pop = head_valid && step == LAST_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (flush) begin
      step <= 3'd0;
    end else if (head_valid) begin
      step <= step == LAST_STEP ? 3'd0 : step + 3'd1;
    end
  end

  // operands
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic               operand_valid;
  logic [2:0]         operand_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_step <= 3'd0;
    end else begin
      operand_valid <= head_valid && !flush;
      operand_step <= step;
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      3'd0: begin
        operand_a <= current_real;
        operand_b <= past_real;
      end
      3'd1: begin
        operand_a <= current_imag;
        operand_b <= past_imag;
      end
      3'd2: begin
        operand_a <= current_imag;
        operand_b <= past_real;
      end
      3'd3: begin
        operand_a <= current_real;
        operand_b <= past_imag;
      end
      3'd4: begin
        operand_a <= current_real;
        operand_b <= current_real;
      end
      default: begin
        operand_a <= current_imag;
        operand_b <= current_imag;
      end
    endcase
  end

  // product in three stages: four nibble products, their pairs, the sum
  logic signed [19:0] nibble_product [4];
  logic               nibble_valid;
  logic [2:0]         nibble_step;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic               partial_valid;
  logic [2:0]         partial_step;
  logic signed [31:0] product;
  logic               product_valid;
  logic [2:0]         product_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_valid <= 1'b0;
      nibble_step <= 3'd0;
      partial_valid <= 1'b0;
      partial_step <= 3'd0;
      product_valid <= 1'b0;
      product_step <= 3'd0;
    end else begin
      nibble_valid <= operand_valid && !flush;
      nibble_step <= operand_step;
      partial_valid <= nibble_valid && !flush;
      partial_step <= nibble_step;
      product_valid <= partial_valid && !flush;
      product_step <= partial_step;
    end
  end

  always_ff @(posedge clk) begin
    nibble_product[0] <= operand_a * $signed({1'b0, operand_b[3:0]});
    nibble_product[1] <= operand_a * $signed({1'b0, operand_b[7:4]});
    nibble_product[2] <= operand_a * $signed({1'b0, operand_b[11:8]});
    nibble_product[3] <= operand_a * $signed(operand_b[15:12]);
    partial_high <= (24'(nibble_product[3]) <<< 4) + 24'(nibble_product[2]);
    partial_low <= (25'(nibble_product[1]) <<< 4) + 25'(nibble_product[0]);
    product <= 32'(partial_high <<< 8) + 32'(partial_low);
  end

  // Sums in two stages, the low half with its carry first. A difference is
  // formed as the sum with the inverted product and a carry in.
  logic signed [32:0] first_product;
  logic               subtract;
  logic [32:0]        addend;
  logic [16:0]        low_sum;
  logic               sum_valid;
  logic [2:0]         sum_step;
  logic [16:0]        sum_first_high;
  logic [16:0]        sum_addend_high;
  logic               sum_carry;
  logic [7:0]         sum_low;
  logic [16:0]        high_sum;

  assign subtract = product_step == 3'd3;
  assign addend = subtract ? ~33'(product) : 33'(product);
  assign low_sum = 17'(first_product[15:0]) + 17'(addend[15:0]) + 17'(subtract);
  assign high_sum = sum_first_high + sum_addend_high + 17'(sum_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_step <= 3'd0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_step[0] && !flush;
      sum_step <= product_step;
      result_valid <= sum_valid && sum_step == LAST_STEP && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (!product_step[0]) begin
        first_product <= 33'(product);
      end else begin
        sum_first_high <= first_product[32:16];
        sum_addend_high <= addend[32:16];
        sum_carry <= low_sum[16];
        sum_low <= low_sum[15:8];
      end
    end
    if (sum_valid) begin
      case (sum_step)
        3'd1: correlation_real <= {high_sum, sum_low};
        3'd3: correlation_imag <= {high_sum, sum_low};
        default: power <= {high_sum[15:0], sum_low};
      endcase
    end
  end

endmodule
