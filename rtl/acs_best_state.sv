// Smallest path metric over eight rotated metric words, lowest state on a tie.
// The eight-way tree has a register after each level and before the running
// compare, so the result is ready four cycles after the last word.
module acs_best_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [2:0]  word,
  input  logic [63:0] metrics,
  output logic [5:0]  best_state
);

  logic [7:0] level1_metric [4];
  logic [3:0] level1_state [4];
  logic       level1_valid;
  logic [7:0] level2_metric [2];
  logic [4:0] level2_state [2];
  logic       level2_valid;
  logic [7:0] level3_metric;
  logic [5:0] level3_state;
  logic       level3_valid;
  logic [7:0] best_metric;
  logic       best_valid;

  function automatic logic below(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] wrapped;
    wrapped = a - b;
    return wrapped[7];
  endfunction

  // tree levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
    end else begin
      level1_valid <= valid;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (below(metrics[16*i+8 +: 8], metrics[16*i +: 8])) begin
        level1_metric[i] <= metrics[16*i+8 +: 8];
        level1_state[i] <= {word, 1'b1};
      end else begin
        level1_metric[i] <= metrics[16*i +: 8];
        level1_state[i] <= {word, 1'b0};
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (below(level1_metric[2*i+1], level1_metric[2*i])) begin
        level2_metric[i] <= level1_metric[2*i+1];
        level2_state[i] <= {level1_state[2*i+1][3:1], 1'b1, level1_state[2*i+1][0]};
      end else begin
        level2_metric[i] <= level1_metric[2*i];
        level2_state[i] <= {level1_state[2*i][3:1], 1'b0, level1_state[2*i][0]};
      end
    end

    if (below(level2_metric[1], level2_metric[0])) begin
      level3_metric <= level2_metric[1];
      level3_state <= {level2_state[1][4:2], 1'b1, level2_state[1][1:0]};
    end else begin
      level3_metric <= level2_metric[0];
      level3_state <= {level2_state[0][4:2], 1'b0, level2_state[0][1:0]};
    end
  end

  // running best
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_metric <= 8'd0;
      best_state <= 6'd0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (level3_valid && (!best_valid || below(level3_metric, best_metric))) begin
      best_valid <= 1'b1;
      best_metric <= level3_metric;
      best_state <= level3_state;
    end
  end

endmodule
