// Path metrics of the 64 trellis states and the add-compare-select units.
// State j holds the last six input bits with the newest in bit 5, so its
// predecessors are 2(j mod 32) and 2(j mod 32) + 1. With fewer than 64 units a
// step takes 64 / NUM_ACS cycles and the early groups wait in pending flops.
// The metrics also shift as 64-bit words (eight states each, state 8w + i in
// bits 8i + 7 : 8i of word w) for restore, save and the best-state search.
module acs_array #(
  parameter int NUM_ACS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // branch metrics of one step, index 2a + b for expected outputs a and b
  input  logic [15:0]  branch_metric,
  input  logic         branch_valid,
  output logic         step_done,

  // word access
  input  logic         load,
  input  logic [63:0]  load_data,
  input  logic         rotate,
  output logic [127:0] metric_words,

  // decisions of the last completed step, bit j for state j
  output logic [63:0]  decision
);

  localparam int CYCLES = 64 / NUM_ACS;
  localparam int GROUP_BITS = CYCLES > 1 ? $clog2(CYCLES) : 1;
  localparam int UNIT_BITS = $clog2(NUM_ACS);

  logic [511:0]           metrics;
  logic [511:0]           next_metrics;
  logic [63:0]            next_decision;
  logic [GROUP_BITS-1:0]  group;
  logic [8*NUM_ACS-1:0]   unit_metric;
  logic [NUM_ACS-1:0]     unit_decision;

  // units
  for (genvar u = 0; u < NUM_ACS; u++) begin : g_unit
    logic [5:0] state;
    logic       output_a;
    logic       output_b;
    logic [1:0] branch_even_index;
    logic [1:0] branch_odd_index;
    logic [5:0] predecessor_even;
    logic [5:0] predecessor_odd;

    assign state = 6'((32'(group) << UNIT_BITS) + u);

    // encoder outputs on the branch from the even predecessor
    assign output_a = state[5] ^ state[3] ^ state[2] ^ state[0];
    assign output_b = state[5] ^ state[4] ^ state[3] ^ state[2];
    assign branch_even_index = {output_a, output_b};
    assign branch_odd_index = ~branch_even_index;

    assign predecessor_even = {state[4:0], 1'b0};
    assign predecessor_odd = {state[4:0], 1'b1};

    acs_unit u_acs (
      .metric_even(metrics[8*predecessor_even +: 8]),
      .metric_odd(metrics[8*predecessor_odd +: 8]),
      .branch_even(branch_metric[4*branch_even_index +: 4]),
      .branch_odd(branch_metric[4*branch_odd_index +: 4]),
      .metric(unit_metric[8*u +: 8]),
      .decision(unit_decision[u])
    );
  end

  // group sequencing
  assign step_done = branch_valid && group == GROUP_BITS'(CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (step_done) begin
      group <= '0;
    end else if (branch_valid) begin
      group <= group + 1'b1;
    end
  end

  if (CYCLES > 1) begin : g_pending
    logic [8*NUM_ACS*(CYCLES-1)-1:0] pending_metrics;
    logic [NUM_ACS*(CYCLES-1)-1:0]   pending_decisions;

    always_ff @(posedge clk) begin
      for (int g = 0; g < CYCLES - 1; g++) begin
        if (branch_valid && group == GROUP_BITS'(g)) begin
          pending_metrics[8*NUM_ACS*g +: 8*NUM_ACS] <= unit_metric;
          pending_decisions[NUM_ACS*g +: NUM_ACS] <= unit_decision;
        end
      end
    end

    assign next_metrics = {unit_metric, pending_metrics};
    assign next_decision = {unit_decision, pending_decisions};
  end else begin : g_direct
    assign next_metrics = unit_metric;
    assign next_decision = unit_decision;
  end

  // metric registers
  always_ff @(posedge clk) begin
    if (load) begin
      metrics <= {load_data, metrics[511:64]};
    end else if (rotate) begin
      metrics <= {metrics[63:0], metrics[511:64]};
    end else if (step_done) begin
      metrics <= next_metrics;
    end
  end

  always_ff @(posedge clk) begin
    if (step_done) begin
      decision <= next_decision;
    end
  end

  assign metric_words = metrics[127:0];

endmodule
