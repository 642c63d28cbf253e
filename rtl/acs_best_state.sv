// Smallest path metric over eight rotated metric words, lowest state on a tie.
// The eight-way tree is registered before the running compare.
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
  logic [0:0] level1_index [4];
  logic [7:0] level2_metric [2];
  logic [1:0] level2_index [2];
  logic [7:0] tree_metric;
  logic [2:0] tree_index;
  logic [7:0] candidate_metric;
  logic [5:0] candidate_state;
  logic       candidate_valid;
  logic [7:0] best_metric;
  logic       best_valid;
  logic [7:0] difference;

  function automatic logic below(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] wrapped;
    wrapped = a - b;
    return wrapped[7];
  endfunction

  // eight-way tree
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (below(metrics[16*i+8 +: 8], metrics[16*i +: 8])) begin
        level1_metric[i] = metrics[16*i+8 +: 8];
        level1_index[i] = 1'b1;
      end else begin
        level1_metric[i] = metrics[16*i +: 8];
        level1_index[i] = 1'b0;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (below(level1_metric[2*i+1], level1_metric[2*i])) begin
        level2_metric[i] = level1_metric[2*i+1];
        level2_index[i] = {1'b1, level1_index[2*i+1]};
      end else begin
        level2_metric[i] = level1_metric[2*i];
        level2_index[i] = {1'b0, level1_index[2*i]};
      end
    end
    if (below(level2_metric[1], level2_metric[0])) begin
      tree_metric = level2_metric[1];
      tree_index = {1'b1, level2_index[1]};
    end else begin
      tree_metric = level2_metric[0];
      tree_index = {1'b0, level2_index[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_metric <= 8'd0;
      candidate_state <= 6'd0;
    end else begin
      candidate_valid <= valid;
      candidate_metric <= tree_metric;
      candidate_state <= {word, tree_index};
    end
  end

  // running best
  assign difference = candidate_metric - best_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_metric <= 8'd0;
      best_state <= 6'd0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (candidate_valid && (!best_valid || difference[7])) begin
      best_valid <= 1'b1;
      best_metric <= candidate_metric;
      best_state <= candidate_state;
    end
  end

endmodule
