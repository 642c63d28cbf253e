// Channelizer: 128-tap odd-stacked polyphase filter bank with a 16-point FFT.
// Samples are written in pairs into the delay line block of their frame. A
// frame's pass starts once its block is complete, and the next frame's pairs
// overwrite the oldest block only behind the pass's reads. During a
// transmission zeros replace the samples for FLUSH_FRAMES frames, and the delay
// line is zeroed after reset and after each transmission.
module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // sample FIFO
  input  logic        fifo_valid,
  input  logic [23:0] fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_gap,

  // transmission and coefficient bank
  input  logic        tx_active,
  output logic        flush_done,
  input  logic        bank_select,
  output logic        active_bank,
  output logic        coef_read,
  output logic [7:0]  coef_read_address,
  input  logic [15:0] coef_read_data,

  // delay line
  output logic        delay_enable,
  output logic        delay_write,
  output logic [5:0]  delay_address,
  output logic [63:0] delay_write_data,
  input  logic [63:0] delay_read_data,

  // channel samples
  output logic        out_valid,
  output logic [3:0]  out_channel,
  output logic [31:0] out_sample,
  output logic [15:0] out_frame,
  output logic        out_frame_ok,
  output logic        restart
);

  // Four frames (4 us) of zeros bring the last samples before a transmission
  // through the filter's group delay into the rings.
  localparam int FLUSH_FRAMES = 2;
  localparam int WARMUP_FRAMES = 8;
  localparam int SAMPLE_CYCLES = 9;

  typedef enum logic [1:0] {
    ZEROING,
    RUNNING,
    FLUSHING,
    FLUSHED
  } mode_t;

  mode_t      mode;
  logic [5:0] zero_address;
  logic       zero_last;

  assign zero_last = zero_address == 6'd63;
  assign flush_done = mode == FLUSHED;

  // sample pairs: the first sample waits in the low half
  logic [23:0] pair_low;
  logic [23:0] pair_high;
  logic        have_low;
  logic        pair_pending;
  logic [2:0]  pair_index;
  logic [2:0]  intake_block;
  logic        frame_waiting;
  logic [2:0]  flush_count;
  logic [3:0]  zero_pace;
  logic        feed_zero;
  logic        take_sample;
  logic [23:0] new_sample;

  assign feed_zero = mode == FLUSHING && flush_count != 3'(FLUSH_FRAMES)
                     && zero_pace == 4'(SAMPLE_CYCLES - 1) && !pair_pending;
  assign take_sample = mode == RUNNING ? fifo_valid && !pair_pending : feed_zero;
  assign new_sample = mode == RUNNING ? fifo_data : 24'd0;

  // Outside normal running the FIFO is drained and its samples dropped.
  assign fifo_pop = mode == RUNNING ? fifo_valid && !pair_pending : fifo_valid;

  // filter pass
  logic       pass_start;
  logic       pass_issuing;
  logic [6:0] pass_progress;
  logic       pass_busy;
  logic       filter_read;
  logic [5:0] filter_address;
  logic       transform_ready;
  logic       transform_idle;
  logic       pass_ok;
  logic [3:0] warmup;

  assign pass_start = frame_waiting && !pass_busy && transform_ready && mode != ZEROING;

  // Pair j of the frame being filled replaces pair j of the oldest block,
  // which the running pass reads at step 16 j.
  logic pair_write;

  assign pair_write = pair_pending && !frame_waiting && !filter_read && mode != ZEROING
                      && (!pass_issuing || pass_progress > {pair_index, 4'b0000});

  // delay line port
  always_comb begin
    if (mode == ZEROING) begin
      delay_enable = 1'b1;
      delay_write = 1'b1;
      delay_address = zero_address;
      delay_write_data = 64'd0;
    end else if (filter_read) begin
      delay_enable = 1'b1;
      delay_write = 1'b0;
      delay_address = filter_address;
      delay_write_data = {16'd0, pair_high, pair_low};
    end else begin
      delay_enable = pair_write;
      delay_write = 1'b1;
      delay_address = {intake_block, pair_index};
      delay_write_data = {16'd0, pair_high, pair_low};
    end
  end

  // control
  logic restart_next;
  logic abort;

  assign abort = mode == ZEROING;
  assign restart_next = (mode == ZEROING && zero_last) || (mode == RUNNING && fifo_gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= ZEROING;
      zero_address <= 6'd0;
      zero_pace <= 4'd0;
      flush_count <= 3'd0;
      restart <= 1'b0;
      have_low <= 1'b0;
      pair_pending <= 1'b0;
      pair_index <= 3'd0;
      intake_block <= 3'd0;
      frame_waiting <= 1'b0;
      active_bank <= 1'b0;
      pass_ok <= 1'b0;
      warmup <= 4'd0;
    end else begin
      restart <= restart_next;

      // mode
      case (mode)
        ZEROING: begin
          zero_address <= zero_address + 6'd1;
          if (zero_last) begin
            mode <= RUNNING;
          end
        end
        RUNNING: begin
          if (tx_active) begin
            mode <= FLUSHING;
            flush_count <= 3'd0;
            zero_pace <= 4'd0;
          end
        end
        FLUSHING: begin
          zero_pace <= zero_pace == 4'(SAMPLE_CYCLES - 1) ? 4'd0 : zero_pace + 4'd1;
          if (!tx_active) begin
            mode <= ZEROING;
            zero_address <= 6'd0;
          end else if (flush_count == 3'(FLUSH_FRAMES) && !frame_waiting && !pass_busy && transform_idle) begin
            mode <= FLUSHED;
          end
        end
        default: begin
          if (!tx_active) begin
            mode <= ZEROING;
            zero_address <= 6'd0;
          end
        end
      endcase

      // intake
      if (mode == ZEROING) begin
        have_low <= 1'b0;
        pair_pending <= 1'b0;
        pair_index <= 3'd0;
        intake_block <= 3'd0;
        frame_waiting <= 1'b0;
      end else begin
        if (take_sample) begin
          have_low <= !have_low;
          pair_pending <= have_low;
        end else if (pair_write) begin
          pair_pending <= 1'b0;
        end
        if (pair_write) begin
          pair_index <= pair_index + 3'd1;
          if (pair_index == 3'd7) begin
            intake_block <= intake_block + 3'd1;
            frame_waiting <= 1'b1;
            if (mode == FLUSHING && flush_count != 3'(FLUSH_FRAMES)) begin
              flush_count <= flush_count + 3'd1;
            end
          end
        end
        if (pass_start) begin
          frame_waiting <= 1'b0;
        end
      end

      // pass start: bank swap, validity after a restart
      if (restart_next) begin
        warmup <= 4'd0;
        pass_ok <= 1'b0;
      end else if (pass_start) begin
        active_bank <= bank_select;
        pass_ok <= warmup == 4'(WARMUP_FRAMES);
        if (warmup != 4'(WARMUP_FRAMES)) begin
          warmup <= warmup + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      if (have_low) begin
        pair_high <= new_sample;
      end else begin
        pair_low <= new_sample;
      end
    end
  end

  // filter and transform
  logic               branch_valid;
  logic [3:0]         branch_index;
  logic signed [17:0] branch_real;
  logic signed [17:0] branch_imag;
  logic               pass_done;

  channelizer_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .abort(abort),
    .start(pass_start),
    .start_block(intake_block - 3'd1),
    .start_bank(bank_select),
    .issuing(pass_issuing),
    .progress(pass_progress),
    .busy(pass_busy),
    .read_enable(filter_read),
    .read_address(filter_address),
    .read_data(delay_read_data),
    .coef_read(coef_read),
    .coef_address(coef_read_address),
    .coef_data(coef_read_data),
    .branch_valid(branch_valid),
    .branch_index(branch_index),
    .branch_real(branch_real),
    .branch_imag(branch_imag),
    .pass_done(pass_done)
  );

  channelizer_transform u_transform (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .abort(abort),
    .invalidate(restart_next),
    .branch_valid(branch_valid),
    .branch_index(branch_index),
    .branch_real(branch_real),
    .branch_imag(branch_imag),
    .pass_done(pass_done),
    .pass_ok(pass_ok),
    .ready(transform_ready),
    .idle(transform_idle),
    .out_valid(out_valid),
    .out_channel(out_channel),
    .out_sample(out_sample),
    .out_frame(out_frame),
    .out_frame_ok(out_frame_ok)
  );

endmodule
