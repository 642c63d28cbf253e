// OFDM demodulator, one symbol of one channel per start.
// The 32 ring samples of a symbol are derotated and transformed. LTF symbols
// set the channel estimates, and SIG and data symbols are equalized, turned by
// the pilot phase and demapped into soft values at their coded-bit positions.
// At LTF-A the samples are read twice, first to set the channel's input gain.
// Every product goes through the FFT engine's multiplier, so a subcarrier
// takes three cycles.
//
// Fixed-point formats (frequency and phases in 2^-16 turns)
//
//   ring sample y                 16-bit I and Q
//   input gain G                  4-bit, y 2^G saturated to 18 bits, set at LTF-A
//   sine table                    12-bit, Q10, 512 steps a turn
//   FFT input                     y 2^G e^-j(phase + n frequency), 18-bit
//   bins Y                        18-bit, Y 2^G / 32 (every stage halves)
//   LTF-A estimate                16-bit, L Y saturated
//   LTF-B raw estimate            18-bit, (H_A + L Y) / 2
//   estimate exponent e           signed 5-bit, set at LTF-B
//   estimate H                    raw estimate 2^-e, 12-bit (16-bit fields)
//   scaled bin                    Y 2^-e, 18-bit
//   equalized Z                   scaled bin conj(H) / 256, 18-bit
//   pilot sum                     19-bit
//   rotation                      e^-j theta sqrt(Kmod) / 2^q, Q10, 12-bit
//   channel power h2              |H|^2 / 256, 15-bit
//   soft-bit scale S              4-bit, 2^S the largest power of two not above the mean of h2
//   demapper                      z and h2 / 2^q in quarter soft units, 11-bit
//   soft value                    3-bit, -3 to 3
//   SIG sums                      7-bit, quarter soft units
//
// Here q is 0 for BPSK and QPSK, 1 for 16-QAM and 2 for 64-QAM, so that a
// constellation level a of the rotated value is h2 / 2^q.
module demodulator
  import caloocan_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic [3:0]   channel,
  input  logic         slot,
  input  logic [3:0]   tag,
  input  logic [2:0]   mcs,
  output logic         done,

  input  logic [255:0] detect_frequency,

  output logic [3:0]   ring_enable,
  output logic [31:0]  ring_address,
  input  logic [127:0] ring_read_data,

  output logic         est_enable,
  output logic         est_write,
  output logic [7:0]   est_address,
  output logic [63:0]  est_write_data,
  input  logic [63:0]  est_read_data,

  output logic         ctx_request,
  output logic         ctx_write,
  output logic [7:0]   ctx_address,
  output logic [63:0]  ctx_write_data,
  input  logic         ctx_grant,
  input  logic         ctx_read_valid,
  input  logic [63:0]  ctx_read_data,

  output logic [5:0]   soft_write,
  output logic [47:0]  soft_index,
  output logic [17:0]  soft_value
);

  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;
  localparam logic [1:0] MOD_QAM64 = 2'd3;

  // long training sequence on used subcarriers -13 to 13, bit u set for +1
  localparam logic [25:0] LTF_POSITIVE = 26'b01110100010001110110100101;

  // SIG second copy pattern, bit k for coded bit k
  localparam logic [11:0] SIG_PATTERN = 12'b111010100001;

  // sqrt(Kmod) / 2^q in Q10
  localparam logic signed [11:0] GAIN_BPSK = 12'sd1024;
  localparam logic signed [11:0] GAIN_QPSK = 12'sd1448;
  localparam logic signed [11:0] GAIN_QAM16 = 12'sd1619;
  localparam logic signed [11:0] GAIN_QAM64 = 12'sd1659;

  localparam logic signed [4:0] EXPONENT_MIN = -5'sd8;

  typedef enum logic [3:0] {
    IDLE,
    CONTEXT_READ,
    MEASURE,
    SAMPLES,
    TRANSFORM,
    LTF_A,
    LTF_B_SUM,
    LTF_B_EXPONENT,
    LTF_B_WRITE,
    PILOTS,
    ANGLE,
    ROTATION,
    SUBCARRIERS,
    SIG_WRITE,
    CONTEXT_WRITE,
    FINISH
  } state_t;

  // used subcarrier u (0 to 25) to FFT bin
  function automatic logic [4:0] used_bin(input logic [4:0] used);
    used_bin = used < 5'd13 ? used + 5'd19 : used - 5'd12;
  endfunction

  // data subcarrier (0 to 23) to used subcarrier, skipping the pilots at 6 and 19
  function automatic logic [4:0] data_used(input logic [4:0] data);
    data_used = data + 5'(data >= 5'd6) + 5'(data >= 5'd18);
  endfunction

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    bit_reverse = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      saturate_18 = 18'sd131071;
    end else if (value < -21'sd131071) begin
      saturate_18 = -18'sd131071;
    end else begin
      saturate_18 = 18'(value);
    end
  endfunction

  // A rotated sample stays within a magnitude of 2^17 when each part does
  // within 92681, so the halving butterflies cannot overflow.
  function automatic logic signed [17:0] saturate_input(input logic signed [20:0] value);
    if (value > 21'sd92681) begin
      saturate_input = 18'sd92681;
    end else if (value < -21'sd92681) begin
      saturate_input = -18'sd92681;
    end else begin
      saturate_input = 18'(value);
    end
  endfunction

  function automatic logic signed [17:0] amplify(input logic [15:0] value, input logic [3:0] shift);
    logic signed [24:0] shifted;
    shifted = 25'(signed'(value)) <<< shift;
    if (shifted > 25'sd131071) begin
      amplify = 18'sd131071;
    end else if (shifted < -25'sd131071) begin
      amplify = -18'sd131071;
    end else begin
      amplify = 18'(shifted);
    end
  endfunction

  function automatic logic signed [17:0] saturate_quadruple(input logic signed [17:0] value);
    saturate_quadruple = saturate_18(21'(value) <<< 2);
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate_16 = 16'sd32767;
    end else if (value < -19'sd32767) begin
      saturate_16 = -16'sd32767;
    end else begin
      saturate_16 = 16'(value);
    end
  endfunction

  function automatic logic [4:0] leading_one(input logic [23:0] value);
    leading_one = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        leading_one = 5'(i);
      end
    end
  endfunction

  // job
  logic [3:0] job_channel;
  logic       job_slot;
  logic [3:0] job_tag;
  logic [1:0] modulation;
  logic       job_ltf;
  logic       job_sig;

  // channel state, context word 13
  logic signed [15:0] frequency;
  logic [15:0]        symbol_phase;
  logic [6:0]         pilot_state;
  logic               pilot_odd;
  logic signed [4:0]  exponent;
  logic [3:0]         scale;
  logic [3:0]         input_gain;

  // word 13 from bit 0: frequency, phase, pilot state, odd symbol, exponent, scale, gain
  assign ctx_address = {job_channel, CTX_DEMOD};
  assign ctx_write_data = {11'd0, input_gain, scale, exponent, pilot_odd, pilot_state, symbol_phase, frequency};

  // FFT engine and its lent multiplier
  logic               fft_load;
  logic [4:0]         fft_load_index;
  logic signed [17:0] fft_load_real;
  logic signed [17:0] fft_load_imag;
  logic               fft_start;
  logic               fft_done;
  logic [4:0]         fft_read_index;
  logic signed [17:0] fft_read_real;
  logic signed [17:0] fft_read_imag;
  logic               multiply;
  logic signed [17:0] multiply_a_real;
  logic signed [17:0] multiply_a_imag;
  logic signed [11:0] multiply_b_real;
  logic signed [11:0] multiply_b_imag;
  logic               product_valid;
  logic signed [20:0] product_real;
  logic signed [20:0] product_imag;

  fft_engine #(
    .POINTS(32),
    .WIDTH(18),
    .TWIDDLE_WIDTH(12),
    .SCALE(1'b1)
  ) u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(fft_load),
    .load_index(fft_load_index),
    .load_real(fft_load_real),
    .load_imag(fft_load_imag),
    .start(fft_start),
    .busy(),
    .done(fft_done),
    .read_index(fft_read_index),
    .read_real(fft_read_real),
    .read_imag(fft_read_imag),
    .multiply(multiply),
    .multiply_a_real(multiply_a_real),
    .multiply_a_imag(multiply_a_imag),
    .multiply_b_real(multiply_b_real),
    .multiply_b_imag(multiply_b_imag),
    .product_valid(product_valid),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  // sine table, shared by the oscillator and the pilot phase
  logic [8:0]         table_step;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  demod_sine_table u_sine (
    .clk(clk),
    .step(table_step),
    .cosine(cosine),
    .sine(sine)
  );

  // pilot phase
  logic               cordic_start;
  logic               cordic_done;
  logic signed [15:0] theta;
  logic signed [18:0] pilot_real;
  logic signed [18:0] pilot_imag;

  cordic_angle #(
    .WIDTH(19)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .value_real(pilot_real),
    .value_imag(pilot_imag),
    .busy(),
    .done(cordic_done),
    .angle(theta)
  );

  // sequencer
  state_t     state;
  state_t     next_state;
  logic [7:0] step;
  logic [4:0] load_count;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start && tag == TAG_LTF_A) begin
          next_state = MEASURE;
        end else if (start) begin
          next_state = CONTEXT_READ;
        end
      end
      CONTEXT_READ: begin
        if (ctx_read_valid) begin
          next_state = SAMPLES;
        end
      end
      MEASURE: begin
        if (step == 8'd37) begin
          next_state = SAMPLES;
        end
      end
      SAMPLES: begin
        if (product_valid && load_count == 5'd31) begin
          next_state = TRANSFORM;
        end
      end
      TRANSFORM: begin
        if (fft_done) begin
          if (job_tag == TAG_LTF_A) begin
            next_state = LTF_A;
          end else if (job_tag == TAG_LTF_B) begin
            next_state = LTF_B_SUM;
          end else begin
            next_state = PILOTS;
          end
        end
      end
      LTF_A: begin
        if (step == 8'd27) begin
          next_state = CONTEXT_WRITE;
        end
      end
      LTF_B_SUM: begin
        if (step == 8'd29) begin
          next_state = LTF_B_EXPONENT;
        end
      end
      LTF_B_EXPONENT: begin
        next_state = LTF_B_WRITE;
      end
      LTF_B_WRITE: begin
        if (step == 8'd31) begin
          next_state = CONTEXT_WRITE;
        end
      end
      PILOTS: begin
        if (step == 8'd8) begin
          next_state = ANGLE;
        end
      end
      ANGLE: begin
        if (cordic_done) begin
          next_state = ROTATION;
        end
      end
      ROTATION: begin
        if (step == 8'd4) begin
          next_state = SUBCARRIERS;
        end
      end
      SUBCARRIERS: begin
        if (step == 8'd85 && job_sig) begin
          next_state = SIG_WRITE;
        end else if (step == 8'd85) begin
          next_state = CONTEXT_WRITE;
        end
      end
      SIG_WRITE: begin
        if (step == 8'd5) begin
          next_state = CONTEXT_WRITE;
        end
      end
      CONTEXT_WRITE: begin
        if (ctx_request && ctx_grant) begin
          next_state = FINISH;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      state <= next_state;
      step <= next_state == state ? step + 8'd1 : 8'd0;
    end
  end

  assign done = state == FINISH;

  // job, and channel state at LTF-A
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      job_channel <= channel;
      job_slot <= slot;
      job_tag <= tag;
      job_ltf <= tag == TAG_LTF_A || tag == TAG_LTF_B;
      job_sig <= tag >= TAG_SIG_FIRST && tag <= TAG_SIG_LAST;
      if (tag < TAG_DATA_FIRST) begin
        modulation <= MOD_BPSK;
      end else begin
        case (mcs_bits_per_subcarrier(mcs))
          3'd1: modulation <= MOD_BPSK;
          3'd2: modulation <= MOD_QPSK;
          3'd4: modulation <= MOD_QAM16;
          default: modulation <= MOD_QAM64;
        endcase
      end
    end
  end

  // input gain from the LTF-A level, estimate exponent and soft-bit scale
  // from the LTF-B sums
  logic [23:0] level_sum;
  logic [23:0] magnitude_sum;
  logic [19:0] power_sum;
  logic [15:0] power_mean;

  // the mean of 26 values, 0.3 percent high, registered before the scale
  always_ff @(posedge clk) begin
    power_mean <= 16'((27'(power_sum) * 27'd79) >> 11);
  end

  // phase loop
  logic signed [15:0] theta_used;
  logic [15:0]        next_phase;
  logic signed [15:0] next_frequency;
  logic               pilot_bit;

  assign theta_used = job_ltf ? 16'sd0 : theta;
  assign next_phase = symbol_phase + 16'(frequency <<< 5) + 16'(frequency <<< 3) + theta_used;
  assign next_frequency = frequency + 16'((17'(theta_used) + 17'sd32) >>> 6);
  assign pilot_bit = pilot_state[6] ^ pilot_state[3];

  always_ff @(posedge clk) begin
    if (state == IDLE && start && tag == TAG_LTF_A) begin
      frequency <= detect_frequency[16*channel +: 16];
      symbol_phase <= '0;
      pilot_state <= '1;
      pilot_odd <= 1'b0;
      exponent <= '0;
      scale <= '0;
    end

    if (state == CONTEXT_READ && ctx_read_valid) begin
      frequency <= ctx_read_data[15:0];
      symbol_phase <= ctx_read_data[31:16];
      pilot_state <= ctx_read_data[38:32];
      pilot_odd <= ctx_read_data[39];
      exponent <= ctx_read_data[44:40];
      scale <= ctx_read_data[48:45];
      input_gain <= ctx_read_data[52:49];
    end

    // The gain brings the mean of |I| + |Q| to between 2^13 and 2^14, which
    // keeps the peaks of a data symbol below 92681.
    if (state == MEASURE && step == 8'd37) begin
      if (leading_one(level_sum) >= 5'd18) begin
        input_gain <= '0;
      end else if (leading_one(level_sum) <= 5'd10) begin
        input_gain <= 4'd8;
      end else begin
        input_gain <= 4'(5'd18 - leading_one(level_sum));
      end
    end

    // The exponent brings the mean of |Re| + |Im| over the 26 estimates to
    // between 315 and 630, so peaks up to 2047 fit the 12-bit estimate.
    if (state == LTF_B_EXPONENT) begin
      if (magnitude_sum < 24'd32) begin
        exponent <= EXPONENT_MIN;
      end else begin
        exponent <= 5'(leading_one(magnitude_sum)) - 5'sd13;
      end
    end

    // The scale rounds log2 of the mean power down, so that an inner point at
    // the mean power is 2 to 4 soft steps. With 1.4 steps the weak subcarriers
    // of a faded 64-QAM symbol round to 0 and a 30 dB packet can fail.
    if (state == CONTEXT_WRITE && step == 8'd0 && job_tag == TAG_LTF_B) begin
      scale <= 4'(leading_one(24'(power_mean)));
    end

    if (state == CONTEXT_WRITE && step == 8'd0) begin
      symbol_phase <= next_phase;
      frequency <= next_frequency;
      if (!job_ltf) begin
        pilot_state <= {pilot_state[5:0], pilot_bit};
        pilot_odd <= ~pilot_odd;
      end
    end
  end

  // context port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_request <= 1'b0;
      ctx_write <= 1'b0;
    end else begin
      if (ctx_request && ctx_grant) begin
        ctx_request <= 1'b0;
      end else if (state == IDLE && start && tag != TAG_LTF_A) begin
        ctx_request <= 1'b1;
        ctx_write <= 1'b0;
      end else if (state == CONTEXT_WRITE && step == 8'd1) begin
        ctx_request <= 1'b1;
        ctx_write <= 1'b1;
      end
    end
  end

  // ring reads: address in step n, sample in n + 4, table output beside it
  logic        ring_issue;
  logic [3:0]  sample_pipe;
  logic [7:0]  ring_word;
  logic [31:0] sample;
  logic [15:0] oscillator;

  assign ring_issue = (state == MEASURE || state == SAMPLES) && step < 8'd32;
  assign ring_word = {job_channel[1:0], job_slot, step[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable <= '0;
      sample_pipe <= '0;
    end else begin
      ring_enable <= ring_issue ? 4'(1 << job_channel[3:2]) : 4'd0;
      sample_pipe <= {sample_pipe[2:0], ring_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (ring_issue) begin
      ring_address <= {4{ring_word}};
    end
    if (sample_pipe[2]) begin
      sample <= ring_read_data[32*job_channel[3:2] +: 32];
    end
    // The oscillator is the table's only input, so it takes the pilot phase
    // while the angle is found. Both run half a table step ahead, so the
    // table takes the nearest of its 512 steps.
    if (state == SAMPLES && step == 8'd0) begin
      oscillator <= symbol_phase + 16'd64;
    end else if (sample_pipe[2]) begin
      oscillator <= oscillator + frequency;
    end else if (state == ANGLE) begin
      oscillator <= $unsigned(theta) + 16'd64;
    end
  end

  // level of the LTF-A samples
  logic        level_valid;
  logic [15:0] level_real;
  logic [15:0] level_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= state == MEASURE && sample_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    level_real <= sample[15] ? -sample[15:0] : sample[15:0];
    level_imag <= sample[31] ? -sample[31:16] : sample[31:16];
    if (state != MEASURE) begin
      level_sum <= '0;
    end else if (level_valid) begin
      level_sum <= level_sum + 24'(level_real) + 24'(level_imag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (state != SAMPLES) begin
      load_count <= '0;
    end else if (product_valid) begin
      load_count <= load_count + 5'd1;
    end
  end

  assign fft_start = state == TRANSFORM && step == 8'd0;
  assign table_step = oscillator[15:7];

  // subcarrier schedule, in periods of three cycles
  logic [1:0] period_cycle;
  logic [4:0] period;
  logic       read_slot;
  logic       equalize_slot;
  logic       rotate_slot;
  logic       capture_slot;
  logic       demap_slot;
  logic       demap_wait;
  logic       demapped_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycle <= '0;
      period <= '0;
      demap_wait <= 1'b0;
      demapped_slot <= 1'b0;
    end else begin
      demap_wait <= demap_slot;
      demapped_slot <= demap_wait;
      if (state != SUBCARRIERS) begin
        period_cycle <= '0;
        period <= '0;
      end else if (period_cycle == 2'd2) begin
        period_cycle <= '0;
        period <= period + 5'd1;
      end else begin
        period_cycle <= period_cycle + 2'd1;
      end
    end
  end

  // Subcarrier i has its estimate read in period i, its product with the bin
  // in i + 1, rotation and power products in i + 2, demapping in i + 4 and
  // i + 5 and its soft values written in i + 5 and i + 6.
  assign read_slot = state == SUBCARRIERS && period <= 5'd23 && period_cycle == 2'd0;
  assign equalize_slot = state == SUBCARRIERS && period >= 5'd1 && period <= 5'd24 && period_cycle == 2'd0;
  assign rotate_slot = state == SUBCARRIERS && period >= 5'd2 && period <= 5'd25;
  assign capture_slot = state == SUBCARRIERS && period >= 5'd3 && period <= 5'd26;
  assign demap_slot = state == SUBCARRIERS && period >= 5'd4 && period <= 5'd27 && period_cycle == 2'd0;

  // Bins are read one cycle after the index and registered. Estimates take
  // one more register and scaled bins two, so LTF-B sets its index a cycle
  // early and the pilots and subcarriers two.
  logic signed [17:0] bin_real;
  logic signed [17:0] bin_imag;

  always_ff @(posedge clk) begin
    case (state)
      LTF_A: fft_read_index <= used_bin(step[4:0]);
      LTF_B_EXPONENT: fft_read_index <= used_bin(5'd0);
      LTF_B_WRITE: fft_read_index <= used_bin(5'(step + 8'd1));
      LTF_B_SUM: fft_read_index <= used_bin(5'(step - 8'd1));
      TRANSFORM: fft_read_index <= 5'd25;
      PILOTS: fft_read_index <= 5'd7;
      default: fft_read_index <= used_bin(data_used(period_cycle == 2'd2 ? period + 5'd1 : period));
    endcase
    bin_real <= fft_read_real;
    bin_imag <= fft_read_imag;
  end

  // scaled bins and estimates
  logic signed [17:0] wide_real;
  logic signed [17:0] wide_imag;
  logic signed [11:0] narrow_real;
  logic signed [11:0] narrow_imag;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;
  logic signed [11:0] estimate_real;
  logic signed [11:0] estimate_imag;

  // The exponent is set a cycle before LTF-B scales its first bin and read
  // with the context long before the pilots, so its shift is decoded a cycle
  // behind it.
  logic       scale_left;
  logic [3:0] scale_distance;

  always_ff @(posedge clk) begin
    scale_left <= exponent < 0;
    scale_distance <= exponent < 0 ? 4'(-exponent) : 4'(exponent);
  end

  demod_scaler u_scaler (
    .left(scale_left),
    .distance(scale_distance),
    .value_real(bin_real),
    .value_imag(bin_imag),
    .wide_real(wide_real),
    .wide_imag(wide_imag),
    .narrow_real(narrow_real),
    .narrow_imag(narrow_imag)
  );

  // scaled bins as multiplier operands, four times over, a cycle after the estimates
  logic signed [17:0] wide_held_real;
  logic signed [17:0] wide_held_imag;

  always_ff @(posedge clk) begin
    wide_held_real <= wide_real;
    wide_held_imag <= wide_imag;
    scaled_real <= saturate_quadruple(wide_held_real);
    scaled_imag <= saturate_quadruple(wide_held_imag);
    estimate_real <= narrow_real;
    estimate_imag <= narrow_imag;
  end

  // stored estimate of a pilot or of the subcarrier being equalized
  logic [4:0]         equalize_used;
  logic               stored_high;
  logic signed [11:0] stored_real;
  logic signed [11:0] stored_imag;
  logic signed [11:0] held_real;
  logic signed [11:0] held_imag;
  logic signed [11:0] previous_real;
  logic signed [11:0] previous_imag;

  assign equalize_used = data_used(period - 5'd1);
  assign stored_high = state == PILOTS ? step != 8'd3 : equalize_used[0];

  assign stored_real = stored_high ? est_read_data[43:32] : est_read_data[11:0];
  assign stored_imag = stored_high ? est_read_data[59:48] : est_read_data[27:16];

  always_ff @(posedge clk) begin
    if (state == SUBCARRIERS && period_cycle == 2'd0) begin
      held_real <= stored_real;
      held_imag <= stored_imag;
      previous_real <= held_real;
      previous_imag <= held_imag;
    end
  end

  // captured products
  logic signed [11:0] rotation_real;
  logic signed [11:0] rotation_imag;
  logic signed [17:0] equalized_real;
  logic signed [17:0] equalized_imag;
  logic signed [17:0] rotated_real;
  logic signed [17:0] rotated_imag;
  logic [14:0]        power;

  // pilot at -7 is p(n) for even n and -p(n) for odd n, and the one at 7 its negative
  logic pilot_negative;

  always_comb begin
    pilot_negative = pilot_odd ^ pilot_bit;
    if (step == 8'd4) begin
      pilot_negative = !pilot_negative;
    end
  end

  // multiplier operands
  always_comb begin
    multiply = 1'b0;
    multiply_a_real = amplify(sample[15:0], input_gain);
    multiply_a_imag = amplify(sample[31:16], input_gain);
    multiply_b_real = cosine;
    multiply_b_imag = -sine;
    case (state)
      SAMPLES: begin
        multiply = sample_pipe[3];
      end
      LTF_B_WRITE: begin
        multiply = step >= 8'd2 && step <= 8'd27;
        multiply_a_real = 18'(estimate_real) <<< 2;
        multiply_a_imag = 18'(estimate_imag) <<< 2;
        multiply_b_real = estimate_real;
        multiply_b_imag = -estimate_imag;
      end
      PILOTS: begin
        multiply = step == 8'd3 || step == 8'd4;
        multiply_a_real = scaled_real;
        multiply_a_imag = scaled_imag;
        multiply_b_real = pilot_negative ? -stored_real : stored_real;
        multiply_b_imag = pilot_negative ? stored_imag : -stored_imag;
      end
      ROTATION: begin
        multiply = step == 8'd1;
        multiply_a_real = 18'(cosine);
        multiply_a_imag = -18'(sine);
        case (modulation)
          MOD_BPSK: multiply_b_real = GAIN_BPSK;
          MOD_QPSK: multiply_b_real = GAIN_QPSK;
          MOD_QAM16: multiply_b_real = GAIN_QAM16;
          default: multiply_b_real = GAIN_QAM64;
        endcase
        multiply_b_imag = '0;
      end
      SUBCARRIERS: begin
        case (period_cycle)
          2'd0: begin
            multiply = equalize_slot;
            multiply_a_real = scaled_real;
            multiply_a_imag = scaled_imag;
            multiply_b_real = stored_real;
            multiply_b_imag = -stored_imag;
          end
          2'd1: begin
            multiply = rotate_slot;
            multiply_a_real = equalized_real;
            multiply_a_imag = equalized_imag;
            multiply_b_real = rotation_real;
            multiply_b_imag = rotation_imag;
          end
          default: begin
            multiply = rotate_slot;
            multiply_a_real = 18'(previous_real) <<< 2;
            multiply_a_imag = 18'(previous_imag) <<< 2;
            multiply_b_real = previous_real;
            multiply_b_imag = -previous_imag;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // Pilot sum: the pilot values of symbol n enter as the sign of the estimate.
  always_ff @(posedge clk) begin
    if (state == PILOTS && step == 8'd6) begin
      pilot_real <= 19'(saturate_18(product_real));
      pilot_imag <= 19'(saturate_18(product_imag));
    end
    if (state == PILOTS && step == 8'd7) begin
      pilot_real <= pilot_real + 19'(saturate_18(product_real));
      pilot_imag <= pilot_imag + 19'(saturate_18(product_imag));
    end
    if (state == ROTATION && step == 8'd4) begin
      rotation_real <= 12'(product_real);
      rotation_imag <= 12'(product_imag);
    end
    if (rotate_slot && period_cycle == 2'd0) begin
      equalized_real <= saturate_18(product_real);
      equalized_imag <= saturate_18(product_imag);
    end
    if (capture_slot && period_cycle == 2'd1) begin
      rotated_real <= saturate_18(product_real);
      rotated_imag <= saturate_18(product_imag);
    end
    if (capture_slot && period_cycle == 2'd2) begin
      power <= 15'(product_real);
    end
  end

  assign cordic_start = state == PILOTS && step == 8'd8;

  // LTF estimates
  logic [4:0]         ltf_used;
  logic signed [15:0] ltf_real;
  logic signed [15:0] ltf_imag;
  logic signed [15:0] low_real;
  logic signed [15:0] low_imag;

  assign ltf_used = 5'(step - 8'd2);
  assign ltf_real = saturate_16(LTF_POSITIVE[ltf_used] ? 19'(bin_real) : -19'(bin_real));
  assign ltf_imag = saturate_16(LTF_POSITIVE[ltf_used] ? 19'(bin_imag) : -19'(bin_imag));

  always_ff @(posedge clk) begin
    if (state == LTF_A) begin
      low_real <= ltf_real;
      low_imag <= ltf_imag;
    end
    if (state == LTF_B_WRITE) begin
      low_real <= 16'(estimate_real);
      low_imag <= 16'(estimate_imag);
    end
  end

  // LTF-B average, written back over the bins
  logic [4:0]         sum_used;
  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic               raw_valid;
  logic [4:0]         raw_bin;
  logic signed [17:0] raw_real;
  logic signed [17:0] raw_imag;
  logic [17:0]        raw_magnitude_real;
  logic [17:0]        raw_magnitude_imag;

  assign sum_used = 5'(step - 8'd3);
  assign first_real = sum_used[0] ? est_read_data[47:32] : est_read_data[15:0];
  assign first_imag = sum_used[0] ? est_read_data[63:48] : est_read_data[31:16];
  assign raw_magnitude_real = raw_real < 0 ? 18'(-raw_real) : 18'(raw_real);
  assign raw_magnitude_imag = raw_imag < 0 ? 18'(-raw_imag) : 18'(raw_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= state == LTF_B_SUM && step >= 8'd3 && step <= 8'd28;
    end
  end

  always_ff @(posedge clk) begin
    raw_bin <= used_bin(sum_used);
    raw_real <= 18'(((LTF_POSITIVE[sum_used] ? 19'(bin_real) : -19'(bin_real)) + 19'(first_real) + 19'sd1) >>> 1);
    raw_imag <= 18'(((LTF_POSITIVE[sum_used] ? 19'(bin_imag) : -19'(bin_imag)) + 19'(first_imag) + 19'sd1) >>> 1);
    if (state == TRANSFORM) begin
      magnitude_sum <= '0;
      power_sum <= '0;
    end
    if (raw_valid) begin
      magnitude_sum <= magnitude_sum + 24'(raw_magnitude_real) + 24'(raw_magnitude_imag);
    end
    if (state == LTF_B_WRITE && step >= 8'd5 && step <= 8'd30) begin
      power_sum <= power_sum + 20'(product_real);
    end
  end

  assign fft_load = (state == SAMPLES && product_valid) || raw_valid;
  assign fft_load_index = state == SAMPLES ? load_count : bit_reverse(raw_bin);
  assign fft_load_real = state == SAMPLES ? saturate_input(product_real) : raw_real;
  assign fft_load_imag = state == SAMPLES ? saturate_input(product_imag) : raw_imag;

  // estimates SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_enable <= 1'b0;
      est_write <= 1'b0;
    end else begin
      est_enable <= 1'b0;
      est_write <= 1'b0;
      case (state)
        LTF_A, LTF_B_WRITE: begin
          est_enable <= step[0] && step >= 8'd3 && step <= 8'd27;
          est_write <= 1'b1;
        end
        LTF_B_SUM: begin
          est_enable <= !step[0] && step <= 8'd24;
        end
        PILOTS: begin
          est_enable <= step <= 8'd1;
        end
        SUBCARRIERS: begin
          est_enable <= read_slot;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      LTF_A: begin
        est_address <= {job_channel, ltf_used[4:1]};
        est_write_data <= {ltf_imag, ltf_real, low_imag, low_real};
      end
      LTF_B_WRITE: begin
        est_address <= {job_channel, ltf_used[4:1]};
        est_write_data <= {16'(estimate_imag), 16'(estimate_real), low_imag, low_real};
      end
      LTF_B_SUM: begin
        est_address <= {job_channel, step[4:1]};
      end
      PILOTS: begin
        est_address <= {job_channel, step == 8'd0 ? 4'd3 : 4'd9};
      end
      default: begin
        est_address <= {job_channel, 4'(data_used(period) >> 1)};
      end
    endcase
  end

  // demapping and deinterleaving
  logic [3:0]        demap_shift;
  logic [17:0]       demapper_values;
  logic signed [5:0] fine_real;
  logic [2:0]        column;
  logic [1:0]        row;
  logic [47:0]       positions;

  // Quarter soft units: a level of 2^(S-q) becomes 8, one at the mean power 8 to 16.
  always_ff @(posedge clk) begin
    if (state == ROTATION) begin
      case (modulation)
        MOD_QAM16: demap_shift <= scale > 4'd4 ? scale - 4'd4 : 4'd0;
        MOD_QAM64: demap_shift <= scale > 4'd5 ? scale - 4'd5 : 4'd0;
        default: demap_shift <= scale > 4'd3 ? scale - 4'd3 : 4'd0;
      endcase
    end
  end

  demod_demapper u_demapper (
    .clk(clk),
    .rst_n(rst_n),
    .load(demap_slot),
    .modulation(modulation),
    .quarter_shift(demap_shift),
    .value_real(rotated_real),
    .value_imag(rotated_imag),
    .power(power),
    .values(demapper_values),
    .fine_real(fine_real)
  );

  demod_deinterleaver u_deinterleaver (
    .modulation(modulation),
    .column(column),
    .row(row),
    .index(positions)
  );

  always_ff @(posedge clk) begin
    if (state != SUBCARRIERS) begin
      column <= '0;
      row <= '0;
    end else if (demapped_slot) begin
      if (row == 2'd2) begin
        row <= '0;
        column <= column + 3'd1;
      end else begin
        row <= row + 2'd1;
      end
    end
  end

  // soft values of a subcarrier, written two a cycle
  logic [47:0] demapped_positions;
  logic        demapped_valid;
  logic [1:0]  pair;
  logic [1:0]  last_pair;

  always_comb begin
    case (modulation)
      MOD_BPSK, MOD_QPSK: last_pair = 2'd0;
      MOD_QAM16: last_pair = 2'd1;
      default: last_pair = 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (demapped_slot) begin
      demapped_positions <= positions;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demapped_valid <= 1'b0;
      pair <= '0;
    end else begin
      if (demapped_slot) begin
        demapped_valid <= !job_sig;
        pair <= '0;
      end else if (demapped_valid) begin
        pair <= pair + 2'd1;
        if (pair == last_pair) begin
          demapped_valid <= 1'b0;
        end
      end
    end
  end

  // SIG copies summed in quarter units, the second negated where the pattern is 1
  logic signed [6:0] sig_sum [12];
  logic [7:0]        sig_coded;
  logic [3:0]        sig_position;
  logic              sig_negate;
  logic signed [6:0] sig_updated;

  // Positions change only after each demapped slot, so they are registered a
  // cycle ahead of the sum.
  assign sig_coded = positions[7:0];

  always_ff @(posedge clk) begin
    sig_position <= sig_coded >= 8'd12 ? 4'(sig_coded - 8'd12) : 4'(sig_coded);
    sig_negate <= sig_coded >= 8'd12 && SIG_PATTERN[4'(sig_coded - 8'd12)];
  end

  assign sig_updated = sig_sum[sig_position] + (sig_negate ? -7'(fine_real) : 7'(fine_real));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (state == ROTATION) begin
        sig_sum[k] <= '0;
      end else if (demapped_slot && job_sig && sig_position == 4'(k)) begin
        sig_sum[k] <= sig_updated;
      end
    end
  end

  function automatic logic [2:0] sig_soft(input logic signed [6:0] sum);
    logic signed [6:0] rounded;
    rounded = (sum + 7'sd4) >>> 3;
    if (rounded > 7'sd3) begin
      sig_soft = 3'sd3;
    end else if (rounded < -7'sd3) begin
      sig_soft = -3'sd3;
    end else begin
      sig_soft = 3'(rounded);
    end
  endfunction

  // soft buffer ports, two of the six used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_write <= '0;
    end else begin
      soft_write <= '0;
      if (demapped_valid) begin
        soft_write[0] <= 1'b1;
        soft_write[1] <= modulation != MOD_BPSK;
      end
      if (state == SIG_WRITE) begin
        soft_write[1:0] <= 2'b11;
      end
    end
  end

  always_ff @(posedge clk) begin
    soft_index[47:16] <= '0;
    soft_value[17:6] <= '0;
    if (state == SIG_WRITE) begin
      soft_index[7:0] <= {3'd0, step[3:0], 1'b0};
      soft_index[15:8] <= {3'd0, step[3:0], 1'b1};
      soft_value[2:0] <= sig_soft(sig_sum[{step[2:0], 1'b0}]);
      soft_value[5:3] <= sig_soft(sig_sum[{step[2:0], 1'b1}]);
    end else begin
      soft_index[7:0] <= demapped_positions[16*pair +: 8];
      soft_index[15:8] <= demapped_positions[16*pair+8 +: 8];
      soft_value[2:0] <= demapper_values[6*pair +: 3];
      soft_value[5:3] <= demapper_values[6*pair+3 +: 3];
    end
  end

endmodule
