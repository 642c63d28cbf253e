// Polyphase filter pass of the channelizer: 128 multiply-accumulates a frame.
// Each delay line word holds the samples of two neighbouring branches at one
// tap group, so the pass takes the branches in pairs (15 and 14 first) and,
// for each pair, the eight tap groups from the oldest (q = 7) to the newest.
// A word is read every other cycle and its two samples go to the two branch
// accumulators in turn. Branch sums leave rounded to 18 bits with one
// fraction bit.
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

  // accumulators, one per branch of the pair
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_real [2];
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_imag [2];
  logic signed [ACCUMULATOR_WIDTH-1:0] base_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] base_imag;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_imag;

  // The sum and the difference are both formed and one is picked, rather
  // than negating the product ahead of a single adder.
  assign base_real = stage_first[3] ? '0 : accumulator_real[stage_half[3]];
  assign base_imag = stage_first[3] ? '0 : accumulator_imag[stage_half[3]];
  assign sum_real = stage_negate[3] ? base_real - ACCUMULATOR_WIDTH'(product_real) : base_real + ACCUMULATOR_WIDTH'(product_real);
  assign sum_imag = stage_negate[3] ? base_imag - ACCUMULATOR_WIDTH'(product_imag) : base_imag + ACCUMULATOR_WIDTH'(product_imag);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      accumulator_real[stage_half[3]] <= sum_real;
      accumulator_imag[stage_half[3]] <= sum_imag;
    end
  end

  // rounded branch sums
  logic signed [ACCUMULATOR_WIDTH-1:0] finished_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] finished_imag;
  logic signed [17:0]                  rounded_real;
  logic signed [17:0]                  rounded_imag;

  assign finished_real = accumulator_real[stage_half[4]];
  assign finished_imag = accumulator_imag[stage_half[4]];
  assign rounded_real = 18'((finished_real + ACCUMULATOR_WIDTH'(1 << (ROUND_SHIFT - 1))) >>> ROUND_SHIFT);
  assign rounded_imag = 18'((finished_imag + ACCUMULATOR_WIDTH'(1 << (ROUND_SHIFT - 1))) >>> ROUND_SHIFT);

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
    branch_real <= rounded_real;
    branch_imag <= rounded_imag;
  end

endmodule
