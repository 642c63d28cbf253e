// Viterbi decoder shared by all channels (K = 7, rates 1/2 to 5/6). The trellis
// side restores the channel's path metrics and overlap from the context, runs
// the ACS array over the kept and the new steps into one survivor window and
// saves the newest L steps' metrics and values. The back end (traceback,
// output, SIG check) then works on that window while the next symbol's run
// fills the other. done waits for the previous symbol's back end, and for its
// own on a packet's last symbol, on SIG and on a start with an LTF tag (which
// runs no symbol), so that nothing is left when the scheduler stops the clock.
module decoder
  import caloocan_rx_pkg::*;
#(
  parameter int NUM_ACS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // symbol from the scheduler
  input  logic         start,
  input  logic [3:0]   channel,
  input  logic [3:0]   tag,
  input  logic [2:0]   mcs,
  input  logic         last,
  output logic         done,

  // SIG result
  output logic         sig_valid,
  output logic         sig_ok,
  output logic [2:0]   sig_mcs,
  output logic [8:0]   sig_symbols,

  // soft buffer read bank
  input  logic [431:0] soft_data,

  // survivor windows
  output logic         survivor0_enable,
  output logic         survivor0_write,
  output logic [7:0]   survivor0_address,
  output logic [63:0]  survivor0_write_data,
  input  logic [63:0]  survivor0_read_data,
  output logic         survivor1_enable,
  output logic         survivor1_write,
  output logic [7:0]   survivor1_address,
  output logic [63:0]  survivor1_write_data,
  input  logic [63:0]  survivor1_read_data,

  // context port
  output logic         ctx_request,
  output logic         ctx_write,
  output logic [7:0]   ctx_address,
  output logic [63:0]  ctx_write_data,
  input  logic         ctx_grant,
  input  logic         ctx_read_valid,
  input  logic [63:0]  ctx_read_data,

  // words to the MAC output
  output logic         word_valid,
  input  logic         word_ready,
  output logic [31:0]  word_data,
  output logic [3:0]   word_channel,
  output logic         word_last,
  output logic [1:0]   word_bytes
);

  // SIG: 30 steps from context words 8..12, 6 from the soft buffer
  localparam logic [7:0] SIG_KEPT_STEPS = 8'd30;
  localparam logic [7:0] SIG_STEPS = 8'd36;

  typedef enum logic [3:0] {
    FRONT_IDLE,
    FRONT_STORE,
    FRONT_LOAD,
    FRONT_SETUP,
    FRONT_RUN,
    FRONT_SAVE,
    FRONT_FINISH,
    FRONT_HANDOFF,
    FRONT_WAIT
  } front_state_t;

  front_state_t front_state;

  // symbol in the trellis side
  logic [3:0]  symbol_channel;
  logic [2:0]  symbol_mcs;
  logic        symbol_last;
  logic        sig_run;
  logic        first_data;
  logic [3:0]  first_word;
  logic [3:0]  read_total;
  logic [3:0]  request_count;
  logic [3:0]  receive_count;
  logic [3:0]  init_count;
  logic [3:0]  save_count;
  logic [2:0]  overlap_count;
  logic [3:0]  search_count;
  logic        metrics_saved;
  logic        waiting_back_end;
  logic        window;
  logic [6:0]  kept_steps;

  // run parameters
  logic [1:0]  rate;
  logic [7:0]  overlap_steps;
  logic [7:0]  setup_total;
  logic [7:0]  setup_save;
  logic [7:0]  setup_next_kept;
  logic [7:0]  setup_output;
  logic [7:0]  total_steps;
  logic [7:0]  next_kept_steps;
  logic [7:0]  output_steps;
  logic        partial_overlap;
  logic [6:0]  overlap_values;
  logic [6:0]  compact_count;
  logic        save_metrics;
  logic        save_overlap;
  logic        search_best;
  logic        handoff_needed;
  logic        wait_back_end;

  // trellis side requests
  logic        trellis_request;
  logic        trellis_write;
  logic [3:0]  trellis_word;
  logic [63:0] trellis_write_data;
  logic        trellis_accept;
  logic        trellis_read_valid;
  logic [63:0] context_read_data;
  logic        context_idle;

  // pipeline
  logic        begin_run;
  logic        hold;
  logic        branch_busy;
  logic [15:0] branch_metric;
  logic        branch_valid;
  logic [7:0]  branch_step;
  logic        step_done;
  logic        overlap_consume;
  logic        overlap_consume_two;
  logic [2:0]  overlap_first;
  logic [2:0]  overlap_second;
  logic        branch_rotate;
  logic [7:0]  values_consumed;
  logic        compact;
  logic [35:0] first_block;
  logic [127:0] overlap_words;
  logic [63:0] overlap_word;
  logic        overlap_load;
  logic        overlap_rotate;
  logic        overlap_rotate_pending;
  logic [127:0] metric_words;
  logic [63:0] metric_word;
  logic        metric_rotate_pending;
  logic        metric_load;
  logic [63:0] metric_load_data;
  logic        metric_rotate;
  logic [63:0] decision;
  logic        search_valid;
  logic [5:0]  best_state;
  logic        init_load;

  // back end
  logic        handoff;
  logic        back_window;
  logic        trace_busy;
  logic        trace_request;
  logic [7:0]  trace_address;
  logic [63:0] trace_data;
  logic        pop;
  logic [7:0]  chunk;
  logic [35:0] first_bits;
  logic        output_busy;
  logic        output_request;
  logic        output_write;
  logic [7:0]  output_address;
  logic [63:0] output_write_data;
  logic        output_accept;
  logic        output_read_valid;
  logic [1:0]  sig_phase;
  logic        sig_start;
  logic        sig_busy;
  logic        sig_result_valid;
  logic        sig_result_ok;
  logic [2:0]  sig_result_mcs;
  logic [8:0]  sig_result_length;
  logic [8:0]  sig_result_symbols;
  logic        back_busy;

  // run parameters, registered at setup
  assign overlap_steps = rate_overlap(rate);

  // soft values in the L overlap steps of the rate
  always_comb begin
    case (rate)
      2'd0: overlap_values = 7'(2 * OVERLAP_HALF);
      2'd1: overlap_values = 7'(3 * OVERLAP_TWO_THIRDS / 2);
      2'd2: overlap_values = 7'(4 * OVERLAP_THREE_QUARTERS / 3);
      default: overlap_values = 7'(6 * OVERLAP_FIVE_SIXTHS / 5);
    endcase
  end

  always_comb begin
    if (sig_run) begin
      setup_total = SIG_STEPS;
      setup_save = 8'd0;
      setup_next_kept = 8'd0;
      setup_output = SIG_STEPS;
    end else begin
      setup_total = {1'b0, kept_steps} + {1'b0, mcs_data_bits(symbol_mcs)};
      if (setup_total > overlap_steps) begin
        setup_save = setup_total - overlap_steps;
        setup_next_kept = overlap_steps;
      end else begin
        setup_save = 8'd0;
        setup_next_kept = setup_total;
      end
      setup_output = symbol_last ? setup_total : setup_save;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_steps <= 8'd0;
      next_kept_steps <= 8'd0;
      output_steps <= 8'd0;
      partial_overlap <= 1'b0;
      save_metrics <= 1'b0;
      save_overlap <= 1'b0;
      search_best <= 1'b0;
      handoff_needed <= 1'b0;
      wait_back_end <= 1'b0;
    end else if (front_state == FRONT_SETUP) begin
      total_steps <= setup_total;
      next_kept_steps <= setup_next_kept;
      output_steps <= setup_output;
      partial_overlap <= setup_total < overlap_steps;
      save_metrics <= !sig_run && !symbol_last && (first_data || setup_save != 8'd0);
      save_overlap <= !sig_run && !symbol_last;
      search_best <= !sig_run && !symbol_last && setup_output != 8'd0;
      handoff_needed <= setup_output != 8'd0;
      wait_back_end <= sig_run;
    end
  end

  // trellis side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      symbol_channel <= 4'd0;
      symbol_mcs <= 3'd0;
      symbol_last <= 1'b0;
      rate <= 2'd0;
      sig_run <= 1'b0;
      first_data <= 1'b0;
      first_word <= 4'd0;
      read_total <= 4'd0;
      request_count <= 4'd0;
      receive_count <= 4'd0;
      init_count <= 4'd0;
      save_count <= 4'd0;
      overlap_count <= 3'd0;
      search_count <= 4'd0;
      compact_count <= 7'd0;
      metrics_saved <= 1'b0;
      waiting_back_end <= 1'b0;
      kept_steps <= 7'd0;
      window <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (front_state)
        FRONT_IDLE: begin
          if (start) begin
            symbol_channel <= channel;
            symbol_mcs <= mcs;
            symbol_last <= last;
            rate <= tag == TAG_SIG_LAST ? 2'd0 : mcs_rate(mcs);
            sig_run <= tag == TAG_SIG_LAST;
            first_data <= tag == TAG_DATA_FIRST;
            request_count <= 4'd0;
            receive_count <= 4'd0;
            save_count <= 4'd0;
            overlap_count <= 3'd0;
            search_count <= 4'd0;
            metrics_saved <= 1'b0;
            waiting_back_end <= 1'b0;
            kept_steps <= 7'd0;
            if (tag >= TAG_SIG_FIRST && tag < TAG_SIG_LAST) begin
              front_state <= FRONT_STORE;
              first_word <= tag + 4'd6;
            end else if (tag == TAG_SIG_LAST) begin
              front_state <= FRONT_LOAD;
              first_word <= CTX_OVERLAP;
              read_total <= 4'd5;
              init_count <= 4'd0;
              kept_steps <= SIG_KEPT_STEPS[6:0];
            end else if (tag == TAG_DATA_FIRST) begin
              front_state <= FRONT_LOAD;
              read_total <= 4'd0;
              init_count <= 4'd0;
            end else if (tag == TAG_DATA) begin
              front_state <= FRONT_LOAD;
              first_word <= CTX_METRICS;
              read_total <= 4'd13;
              init_count <= 4'd8;
            end else begin
              front_state <= FRONT_WAIT;
              waiting_back_end <= 1'b1;
            end
          end
        end

        FRONT_STORE: begin
          if (trellis_accept) begin
            front_state <= FRONT_WAIT;
          end
        end

        FRONT_LOAD: begin
          if (trellis_accept) begin
            request_count <= request_count + 4'd1;
          end
          if (init_load) begin
            init_count <= init_count + 4'd1;
          end
          if (trellis_read_valid) begin
            receive_count <= receive_count + 4'd1;
            // Bit 63 of word 12 marks an overlap shorter than L, whose
            // length in steps is then in bits 62:56.
            if (!sig_run && receive_count == 4'd12) begin
              kept_steps <= context_read_data[63] ? context_read_data[62:56] : overlap_steps[6:0];
            end
          end
          if (receive_count == read_total && init_count == 4'd8) begin
            front_state <= FRONT_SETUP;
          end
        end

        FRONT_SETUP: begin
          front_state <= FRONT_RUN;
        end

        FRONT_RUN: begin
          if (hold && !branch_valid) begin
            front_state <= FRONT_SAVE;
          end else if (!branch_busy) begin
            front_state <= FRONT_FINISH;
            compact_count <= (save_overlap && partial_overlap) ? overlap_values - values_consumed[6:0] : 7'd0;
          end
        end

        FRONT_SAVE: begin
          if (trellis_accept) begin
            save_count <= save_count + 4'd1;
            if (save_count == 4'd7) begin
              metrics_saved <= 1'b1;
              front_state <= FRONT_RUN;
            end
          end
        end

        FRONT_FINISH: begin
          if (compact) begin
            compact_count <= compact_count >= 7'd2 ? compact_count - 7'd2 : 7'd0;
          end
          if (trellis_accept) begin
            overlap_count <= overlap_count + 3'd1;
          end
          if (search_count != 4'd12) begin
            search_count <= search_count + 4'd1;
          end
          if ((!save_overlap || overlap_count == 3'd5) && (!search_best || search_count == 4'd12)) begin
            if (handoff_needed) begin
              front_state <= FRONT_HANDOFF;
            end else begin
              front_state <= FRONT_WAIT;
            end
          end
        end

        FRONT_HANDOFF: begin
          if (!back_busy) begin
            window <= !window;
            waiting_back_end <= wait_back_end;
            front_state <= FRONT_WAIT;
          end
        end

        FRONT_WAIT: begin
          if (context_idle && !(waiting_back_end && back_busy)) begin
            done <= 1'b1;
            front_state <= FRONT_IDLE;
          end
        end

        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  assign begin_run = front_state == FRONT_SETUP;
  assign init_load = front_state == FRONT_LOAD && init_count != 4'd8;
  assign search_valid = front_state == FRONT_FINISH && search_best && search_count < 4'd8;
  assign handoff = front_state == FRONT_HANDOFF && !back_busy;

  // A word is rotated out in the cycle after its write is accepted, so that
  // the 512 metric and 320 overlap flops are not steered by the port's grant.
  // Until then the next word is one position up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_rotate_pending <= 1'b0;
      overlap_rotate_pending <= 1'b0;
    end else begin
      metric_rotate_pending <= front_state == FRONT_SAVE && trellis_accept;
      overlap_rotate_pending <= front_state == FRONT_FINISH && trellis_accept;
    end
  end

  assign metric_word = metric_rotate_pending ? metric_words[127:64] : metric_words[63:0];
  assign overlap_word = overlap_rotate_pending ? overlap_words[127:64] : overlap_words[63:0];

  // context requests of the trellis side
  always_comb begin
    trellis_request = 1'b0;
    trellis_write = 1'b1;
    trellis_word = first_word;
    trellis_write_data = overlap_word;
    case (front_state)
      FRONT_STORE: begin
        trellis_request = 1'b1;
        trellis_write_data = {28'd0, soft_data[35:0]};
      end
      FRONT_LOAD: begin
        trellis_request = request_count != read_total;
        trellis_write = 1'b0;
        trellis_word = first_word + request_count;
      end
      FRONT_SAVE: begin
        trellis_request = 1'b1;
        trellis_word = save_count;
        trellis_write_data = metric_word;
      end
      FRONT_FINISH: begin
        trellis_request = save_overlap && compact_count == 7'd0 && overlap_count != 3'd5;
        trellis_word = CTX_OVERLAP + {1'b0, overlap_count};
        if (overlap_count == 3'd4) begin
          trellis_write_data = partial_overlap ? {1'b1, next_kept_steps[6:0], overlap_word[55:0]}
                                               : {1'b0, overlap_word[62:0]};
        end
      end
      default: begin
      end
    endcase
  end

  decoder_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .trellis_request(trellis_request),
    .trellis_write(trellis_write),
    .trellis_address({symbol_channel, trellis_word}),
    .trellis_write_data(trellis_write_data),
    .trellis_accept(trellis_accept),
    .trellis_read_valid(trellis_read_valid),
    .output_request(output_request),
    .output_write(output_write),
    .output_address(output_address),
    .output_write_data(output_write_data),
    .output_accept(output_accept),
    .output_read_valid(output_read_valid),
    .read_data(context_read_data),
    .idle(context_idle),
    .ctx_request(ctx_request),
    .ctx_write(ctx_write),
    .ctx_address(ctx_address),
    .ctx_write_data(ctx_write_data),
    .ctx_grant(ctx_grant),
    .ctx_read_valid(ctx_read_valid),
    .ctx_read_data(ctx_read_data)
  );

  // Restored words are metrics 0..7, then overlap 8..12. A packet starts in
  // state 0, and every other state starts 64 above it, which keeps the metric
  // spread below 128.
  assign metric_load = init_load || (trellis_read_valid && !sig_run && receive_count < 4'd8);
  assign metric_load_data = init_load ? (init_count == 4'd0 ? {{7{8'd64}}, 8'd0} : {8{8'd64}}) : context_read_data;
  assign overlap_load = trellis_read_valid && (sig_run || receive_count >= 4'd8);

  // A run shorter than L leaves its values at the tail. They are shifted down
  // to position 0 before the save, so the next symbol finds them at the head.
  assign compact = front_state == FRONT_FINISH && compact_count != 7'd0;

  assign metric_rotate = metric_rotate_pending || search_valid;
  assign overlap_rotate = branch_rotate || overlap_rotate_pending;

  // depuncturing and branch metrics
  decoder_branch u_branch (
    .clk(clk),
    .rst_n(rst_n),
    .begin_run(begin_run),
    .sig_run(sig_run),
    .rate(rate),
    .kept_steps({1'b0, kept_steps}),
    .total_steps(total_steps),
    .hold_enable(save_metrics && !metrics_saved),
    .hold_step(setup_save),
    .hold(hold),
    .busy(branch_busy),
    .soft_data(soft_data),
    .first_block(first_block),
    .overlap_consume(overlap_consume),
    .overlap_consume_two(overlap_consume_two),
    .overlap_first(overlap_first),
    .overlap_second(overlap_second),
    .overlap_rotate(branch_rotate),
    .values_consumed(values_consumed),
    .step_done(step_done),
    .branch_metric(branch_metric),
    .branch_valid(branch_valid),
    .branch_step(branch_step)
  );

  decoder_overlap u_overlap (
    .clk(clk),
    .load(overlap_load),
    .load_data(context_read_data),
    .rotate(overlap_rotate),
    .words(overlap_words),
    .consume(overlap_consume || compact),
    .consume_two(compact ? compact_count >= 7'd2 : overlap_consume_two),
    .first_value(overlap_first),
    .second_value(overlap_second),
    .rate(rate),
    .first_block(first_block)
  );

  // ACS array
  acs_array #(.NUM_ACS(NUM_ACS)) u_acs (
    .clk(clk),
    .rst_n(rst_n),
    .branch_metric(branch_metric),
    .branch_valid(branch_valid),
    .step_done(step_done),
    .load(metric_load),
    .load_data(metric_load_data),
    .rotate(metric_rotate),
    .metric_words(metric_words),
    .decision(decision)
  );

  acs_best_state u_best (
    .clk(clk),
    .rst_n(rst_n),
    .clear(begin_run),
    .valid(search_valid),
    .word(search_count[2:0]),
    .metrics(metric_words[63:0]),
    .best_state(best_state)
  );

  // survivor windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor0_enable <= 1'b0;
      survivor0_write <= 1'b0;
      survivor0_address <= 8'd0;
      survivor1_enable <= 1'b0;
      survivor1_write <= 1'b0;
      survivor1_address <= 8'd0;
    end else begin
      survivor0_enable <= (step_done && !window) || (trace_request && !back_window);
      survivor0_write <= step_done && !window;
      survivor0_address <= (step_done && !window) ? branch_step : trace_address;
      survivor1_enable <= (step_done && window) || (trace_request && back_window);
      survivor1_write <= step_done && window;
      survivor1_address <= (step_done && window) ? branch_step : trace_address;
    end
  end

  assign survivor0_write_data = decision;
  assign survivor1_write_data = decision;
  assign trace_data = back_window ? survivor1_read_data : survivor0_read_data;

  // back end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_window <= 1'b0;
      sig_phase <= 2'd0;
      sig_valid <= 1'b0;
      sig_ok <= 1'b0;
      sig_mcs <= 3'd0;
      sig_symbols <= 9'd0;
    end else begin
      sig_valid <= 1'b0;
      if (handoff) begin
        back_window <= window;
      end
      if (handoff && sig_run) begin
        sig_phase <= 2'd1;
      end else if (sig_start) begin
        sig_phase <= 2'd2;
      end else if (sig_result_valid) begin
        sig_phase <= 2'd0;
        sig_valid <= 1'b1;
        sig_ok <= sig_result_ok;
        sig_mcs <= sig_result_mcs;
        sig_symbols <= sig_result_symbols;
      end
    end
  end

  assign sig_start = sig_phase == 2'd1 && !trace_busy;
  assign back_busy = trace_busy || output_busy || sig_busy || sig_phase != 2'd0;

  decoder_traceback u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .start(handoff),
    .steps(total_steps),
    .output_steps(output_steps),
    .start_state((sig_run || symbol_last) ? 6'd0 : best_state),
    .busy(trace_busy),
    .read_request(trace_request),
    .read_address(trace_address),
    .read_data(trace_data),
    .pop(pop),
    .chunk(chunk),
    .first_bits(first_bits)
  );

  decoder_sig u_sig (
    .clk(clk),
    .rst_n(rst_n),
    .start(sig_start),
    .sig_bits(first_bits),
    .busy(sig_busy),
    .result_valid(sig_result_valid),
    .result_ok(sig_result_ok),
    .result_mcs(sig_result_mcs),
    .result_length(sig_result_length),
    .result_symbols(sig_result_symbols)
  );

  decoder_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .start(handoff && !sig_run),
    .channel(symbol_channel),
    .last(symbol_last),
    .output_steps(output_steps),
    .trace_busy(trace_busy),
    .sig_init(sig_result_valid && sig_result_ok),
    .sig_channel(symbol_channel),
    .sig_length(sig_result_length),
    .busy(output_busy),
    .ctx_request(output_request),
    .ctx_write(output_write),
    .ctx_address(output_address),
    .ctx_write_data(output_write_data),
    .ctx_accept(output_accept),
    .ctx_read_valid(output_read_valid),
    .ctx_read_data(context_read_data),
    .pop(pop),
    .chunk(chunk),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_channel(word_channel),
    .word_last(word_last),
    .word_bytes(word_bytes)
  );

endmodule
