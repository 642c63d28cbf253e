// Depuncturing and branch metrics, one trellis step ahead of the ACS array.
// The first kept_steps steps of a run take their values from the overlap
// register, the rest from the soft buffer in blocks of 12 values (every rate
// period fits in a block). Punctured positions get the value 0. The branch
// metric of expected outputs (a, b) counts the magnitude of every soft value
// whose sign disagrees, so it lies between 0 and 8.
module decoder_branch (
  input  logic         clk,
  input  logic         rst_n,

  // run control
  input  logic         begin_run,
  input  logic         sig_run,
  input  logic [1:0]   rate,
  input  logic [7:0]   kept_steps,
  input  logic [7:0]   total_steps,
  input  logic         hold_enable,
  input  logic [7:0]   hold_step,
  output logic         hold,
  output logic         busy,

  // soft buffer read bank
  input  logic [431:0] soft_data,

  // overlap register, kept values from position 0
  input  logic [35:0]  first_block,
  output logic         overlap_consume,
  output logic         overlap_consume_two,
  output logic [2:0]   overlap_first,
  output logic [2:0]   overlap_second,
  output logic         overlap_rotate,
  output logic [7:0]   values_consumed,

  // ACS array
  input  logic         step_done,
  output logic [15:0]  branch_metric,
  output logic         branch_valid,
  output logic [7:0]   branch_step
);

  logic        running;
  logic [7:0]  next_step;
  logic        from_kept;
  logic        at_hold_step;
  logic [7:0]  step_after;
  logic [2:0]  phase;
  logic [11:0] block_select;
  logic [3:0]  offset;
  logic        issue;
  logic        from_head;
  logic        has_a;
  logic        has_b;
  logic        phase_last;
  logic [1:0]  count;
  logic [4:0]  offset_sum;
  logic [35:0] soft_blocks [12];
  logic [35:0] selected_block;
  logic [35:0] source_block;
  logic [2:0]  block_values [12];
  logic [2:0]  value_a;
  logic [2:0]  value_b;
  logic [2:0]  cost_a [2];
  logic [2:0]  cost_b [2];
  logic [15:0] metrics;

  // puncturing pattern per rate period
  always_comb begin
    has_a = 1'b1;
    has_b = 1'b1;
    phase_last = 1'b1;
    case (rate)
      2'd1: begin
        has_b = phase == 3'd0;
        phase_last = phase == 3'd1;
      end
      2'd2: begin
        has_a = phase != 3'd2;
        has_b = phase != 3'd1;
        phase_last = phase == 3'd2;
      end
      2'd3: begin
        has_a = phase == 3'd0 || phase == 3'd1 || phase == 3'd3;
        has_b = phase == 3'd0 || phase == 3'd2 || phase == 3'd4;
        phase_last = phase == 3'd4;
      end
      default: begin
      end
    endcase
  end

  assign count = {1'b0, has_a} + {1'b0, has_b};
  assign offset_sum = {1'b0, offset} + {3'd0, count};

  // source of the step's values
  assign from_head = from_kept && !sig_run;

  for (genvar b = 0; b < 12; b++) begin : g_soft_block
    assign soft_blocks[b] = soft_data[36*b +: 36];
  end

  // The block is selected one-hot, because a binary index fanned out to
  // all 432 bits of the bank set the worst placed path into the overlap.
  always_comb begin
    selected_block = '0;
    for (int b = 0; b < 12; b++) begin
      selected_block = selected_block | (soft_blocks[b] & {36{block_select[b]}});
    end
  end

  assign source_block = (from_kept && sig_run) ? first_block : selected_block;

  for (genvar v = 0; v < 12; v++) begin : g_block_value
    assign block_values[v] = source_block[3*v +: 3];
  end

  always_comb begin
    value_a = 3'd0;
    value_b = 3'd0;
    if (from_head) begin
      if (has_a) begin
        value_a = first_block[2:0];
      end
      if (has_b) begin
        value_b = has_a ? first_block[5:3] : first_block[2:0];
      end
    end else begin
      if (has_a) begin
        value_a = block_values[offset];
      end
      if (has_b) begin
        value_b = block_values[offset + {3'd0, has_a}];
      end
    end
  end

  // branch metrics
  assign cost_a[0] = value_a[2] ? 3'd0 : value_a;
  assign cost_a[1] = value_a[2] ? -value_a : 3'd0;
  assign cost_b[0] = value_b[2] ? 3'd0 : value_b;
  assign cost_b[1] = value_b[2] ? -value_b : 3'd0;

  for (genvar i = 0; i < 4; i++) begin : g_branch
    assign metrics[4*i +: 4] = {1'b0, cost_a[i/2]} + {1'b0, cost_b[i%2]};
  end

  // overlap register
  assign overlap_consume = issue && !sig_run;
  assign overlap_consume_two = has_a && has_b;
  assign overlap_first = has_a ? value_a : value_b;
  assign overlap_second = value_b;
  assign overlap_rotate = issue && sig_run && from_kept && offset == 4'd10;

  // Step sequencing. The comparisons on the step number are made a step ahead
  // into flops, since issue steers every overlap and branch register.
  assign hold = hold_enable && at_hold_step;
  assign issue = running && !hold && (!branch_valid || step_done);
  assign step_after = next_step + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      from_kept <= 1'b0;
      at_hold_step <= 1'b0;
      next_step <= 8'd0;
      values_consumed <= 8'd0;
      phase <= 3'd0;
      block_select <= 12'd1;
      offset <= 4'd0;
    end else if (begin_run) begin
      running <= 1'b1;
      from_kept <= kept_steps != 8'd0;
      at_hold_step <= hold_step == 8'd0;
      next_step <= 8'd0;
      values_consumed <= 8'd0;
      phase <= 3'd0;
      block_select <= 12'd1;
      offset <= 4'd0;
    end else if (issue) begin
      running <= step_after != total_steps;
      from_kept <= step_after < kept_steps;
      at_hold_step <= step_after == hold_step;
      next_step <= step_after;
      values_consumed <= values_consumed + {6'd0, count};
      phase <= phase_last ? 3'd0 : phase + 3'd1;
      if (!from_head) begin
        if (offset_sum == 5'd12) begin
          offset <= 4'd0;
          if (!from_kept) begin
            block_select <= {block_select[10:0], block_select[11]};
          end
        end else begin
          offset <= offset_sum[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_metric <= 16'd0;
      branch_step <= 8'd0;
    end else if (issue) begin
      branch_valid <= 1'b1;
      branch_metric <= metrics;
      branch_step <= next_step;
    end else if (step_done) begin
      branch_valid <= 1'b0;
    end
  end

  assign busy = running || branch_valid;

endmodule
