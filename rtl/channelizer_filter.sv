// Polyphase filter pass of the channelizer: 128 multiply-accumulates a frame.
// Each delay line word holds the samples of two neighbouring branches at one
// tap group, so the pass takes the branches in pairs (15 and 14 first) and,
// for each pair, the eight tap groups from the oldest (q = 7) to the newest.
// A word is read every other cycle, its two samples go in turn to a rotating
// pair of branch accumulators, and each sum is added in two halves on
// consecutive cycles. Branch sums leave rounded to 18 bits with one fraction
// bit.
module channelizer_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,

  // pass start, with the delay line block of the newest frame
  input  logic               start,
  input  logic [2:0]         start_block,
  input  logic               start_bank,
  output logic               issuing,
  output logic [6:0]         progress,
  output logic               busy,

  // delay line and coefficient reads, data two cycles later
  output logic               read_enable,
  output logic [5:0]         read_address,
  input  logic [63:0]        read_data,
  output logic               coef_read,
  output logic [7:0]         coef_address,
  input  logic [15:0]        coef_data,

  // branch sums
  output logic               branch_valid,
  output logic [3:0]         branch_index,
  output logic signed [17:0] branch_real,
  output logic signed [17:0] branch_imag,
  output logic               pass_done
);

  localparam int ACCUMULATOR_WIDTH = 31;
  localparam int ROUND_SHIFT = 14;

  // issue: k = {pair, tap group step, half}
  logic [6:0] count;
  logic [2:0] block;
  logic       bank;
  logic [2:0] pair;
  logic [2:0] group;
  logic       half;
  logic [3:0] branch;
  logic [2:0] group_block;

  assign pair = count[6:4];
  assign group = 3'd7 - count[3:1];
  assign half = count[0];
  assign branch = {~pair, ~half};
  assign group_block = block - group;
  assign progress = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      count <= 7'd0;
      block <= 3'd0;
      bank <= 1'b0;
    end else if (abort) begin
      issuing <= 1'b0;
      count <= 7'd0;
    end else if (start && !issuing) begin
      issuing <= 1'b1;
      count <= 7'd0;
      block <= start_block;
      bank <= start_bank;
    end else if (issuing) begin
      issuing <= count != 7'd127;
      count <= count + 7'd1;
    end
  end

  assign read_enable = issuing && !half;
  assign read_address = {group_block, pair};
  assign coef_read = issuing;
  assign coef_address = {bank, group, branch};

  // control beside the reads
  logic       stage_valid [5];
  logic       stage_half [5];
  logic       stage_first [5];
  logic       stage_last [5];
  logic       stage_negate [5];
  logic [3:0] stage_branch [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issuing && !abort;
      for (int i = 1; i < 5; i++) begin
        stage_valid[i] <= stage_valid[i-1] && !abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_half[0] <= half;
    stage_first[0] <= group == 3'd7;
    stage_last[0] <= group == 3'd0;
    stage_negate[0] <= group[0];
    stage_branch[0] <= branch;
    for (int i = 1; i < 5; i++) begin
      stage_half[i] <= stage_half[i-1];
      stage_first[i] <= stage_first[i-1];
      stage_last[i] <= stage_last[i-1];
      stage_negate[i] <= stage_negate[i-1];
      stage_branch[i] <= stage_branch[i-1];
    end
  end

  assign busy = issuing || stage_valid[0] || stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_valid[4];

  // operands: the word's low sample for odd branches, high for even
  logic [23:0]        sample;
  logic signed [11:0] operand_real;
  logic signed [11:0] operand_imag;
  logic signed [15:0] operand_coefficient;

  assign sample = stage_half[1] ? read_data[47:24] : read_data[23:0];

  always_ff @(posedge clk) begin
    operand_real <= sample[11:0];
    operand_imag <= sample[23:12];
    operand_coefficient <= coef_data;
  end

  // products
  logic signed [27:0] product_real;
  logic signed [27:0] product_imag;

  always_ff @(posedge clk) begin
    product_real <= operand_real * operand_coefficient;
    product_imag <= operand_imag * operand_coefficient;
  end

  // Accumulators. Each branch of the pair takes an item every other cycle, so
  // the low half of a sum (bits 13:0) is added in stage 3 and the high half
  // in stage 4 with the registered carry. A first tap group starts from the
  // rounding offset, which leaves the rounded sum in the high half.
  localparam int LOW_WIDTH = ROUND_SHIFT;
  localparam int HIGH_WIDTH = ACCUMULATOR_WIDTH - LOW_WIDTH;
  localparam logic [LOW_WIDTH-1:0] ROUND_OFFSET = LOW_WIDTH'(1 << (ROUND_SHIFT - 1));

  // An item adds to the sum of the item two before it, so each base is taken
  // from the sum one cycle ahead. These flops run freely and hold nothing of
  // use between passes.
  logic [LOW_WIDTH-1:0]         sum_low_real;
  logic [LOW_WIDTH-1:0]         sum_low_imag;
  logic [LOW_WIDTH-1:0]         base_low_real;
  logic [LOW_WIDTH-1:0]         base_low_imag;
  logic signed [HIGH_WIDTH-1:0] base_high_real;
  logic signed [HIGH_WIDTH-1:0] base_high_imag;

  // low half
  logic [LOW_WIDTH:0] low_add_real;
  logic [LOW_WIDTH:0] low_add_imag;
  logic [LOW_WIDTH:0] low_subtract_real;
  logic [LOW_WIDTH:0] low_subtract_imag;
  logic [LOW_WIDTH:0] low_real;
  logic [LOW_WIDTH:0] low_imag;

  // The sum and the difference are both formed and one is picked, rather
  // than negating the product ahead of a single adder. Bit 14 is the carry.
  assign low_add_real = {1'b0, base_low_real} + {1'b0, product_real[LOW_WIDTH-1:0]};
  assign low_add_imag = {1'b0, base_low_imag} + {1'b0, product_imag[LOW_WIDTH-1:0]};
  assign low_subtract_real = {1'b0, base_low_real} + {1'b0, ~product_real[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(1);
  assign low_subtract_imag = {1'b0, base_low_imag} + {1'b0, ~product_imag[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(1);
  assign low_real = stage_negate[3] ? low_subtract_real : low_add_real;
  assign low_imag = stage_negate[3] ? low_subtract_imag : low_add_imag;

  always_ff @(posedge clk) begin
    sum_low_real <= low_real[LOW_WIDTH-1:0];
    sum_low_imag <= low_imag[LOW_WIDTH-1:0];
    base_low_real <= stage_first[2] ? ROUND_OFFSET : sum_low_real;
    base_low_imag <= stage_first[2] ? ROUND_OFFSET : sum_low_imag;
  end

  // carry and high operand towards stage 4
  logic                         high_write;
  logic                         carry_real;
  logic                         carry_imag;
  logic signed [27-LOW_WIDTH:0] operand_high_real;
  logic signed [27-LOW_WIDTH:0] operand_high_imag;

  // These flops have no reset, so that a high half follows its low half even
  // when abort or reset comes between them.
  always_ff @(posedge clk) begin
    high_write <= stage_valid[3];
    carry_real <= low_real[LOW_WIDTH];
    carry_imag <= low_imag[LOW_WIDTH];
    operand_high_real <= product_real[27:LOW_WIDTH] ^ {(28 - LOW_WIDTH){stage_negate[3]}};
    operand_high_imag <= product_imag[27:LOW_WIDTH] ^ {(28 - LOW_WIDTH){stage_negate[3]}};
  end

  // high half
  logic                         newer_half;
  logic signed [HIGH_WIDTH-1:0] newer_high_real;
  logic signed [HIGH_WIDTH-1:0] newer_high_imag;
  logic signed [HIGH_WIDTH-1:0] older_high_real;
  logic signed [HIGH_WIDTH-1:0] older_high_imag;
  logic signed [HIGH_WIDTH-1:0] high_real;
  logic signed [HIGH_WIDTH-1:0] high_imag;

  assign high_real = base_high_real + HIGH_WIDTH'(operand_high_real) + HIGH_WIDTH'(carry_real);
  assign high_imag = base_high_imag + HIGH_WIDTH'(operand_high_imag) + HIGH_WIDTH'(carry_imag);

  always_ff @(posedge clk) begin
    base_high_real <= stage_first[3] ? '0 : newer_high_real;
    base_high_imag <= stage_first[3] ? '0 : newer_high_imag;
  end

  // The last two high halves are kept, since between branch sums the output
  // shows the latest sum of stage 4's half. The older one moves over only
  // when the half changes, as an abort can leave an odd number of items and
  // the next pass then starts on the same half.
  always_ff @(posedge clk) begin
    if (high_write) begin
      if (stage_half[4] != newer_half) begin
        older_high_real <= newer_high_real;
        older_high_imag <= newer_high_imag;
      end
      newer_half <= stage_half[4];
      newer_high_real <= high_real;
      newer_high_imag <= high_imag;
    end
  end

  // rounded branch sums
  logic signed [HIGH_WIDTH-1:0] finished_real;
  logic signed [HIGH_WIDTH-1:0] finished_imag;

  assign finished_real = high_write ? high_real : stage_half[4] == newer_half ? newer_high_real : older_high_real;
  assign finished_imag = high_write ? high_imag : stage_half[4] == newer_half ? newer_high_imag : older_high_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      branch_valid <= stage_valid[4] && stage_last[4] && !abort;
      pass_done <= stage_valid[4] && stage_last[4] && stage_branch[4] == 4'd0 && !abort;
    end
  end

  always_ff @(posedge clk) begin
    branch_index <= stage_branch[4];
    branch_real <= 18'(finished_real);
    branch_imag <= 18'(finished_imag);
  end

endmodule
