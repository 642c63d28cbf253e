// OFDM demodulator, one symbol of one channel per start.
// The 32 samples of the symbol are read from the ring, derotated by the
// channel's phase and frequency and transformed by the FFT engine. The LTF
// symbols set the channel estimates; SIG and data symbols are equalized,
// turned by the pilot phase and demapped into soft values at their coded-bit
// positions. The FFT engine's multiplier is borrowed for every other product,
// so one subcarrier takes three cycles.
//
// Fixed-point formats (frequency and phases in 2^-16 turns)
//
//   ring sample y                 16-bit I and Q
//   sine table                    12-bit, Q10, 256 steps a turn
//   FFT input                     2 y e^-j(phase + n frequency), 18-bit
//   bins Y                        18-bit, Y / 16 (every stage halves)
//   LTF-A estimate                16-bit, L Y saturated
//   LTF-B raw estimate            18-bit, (H_A + L Y) / 2
//   estimate exponent e           signed 5-bit, set at LTF-B
//   estimate H                    raw estimate 2^-e, 12-bit (16-bit fields)
//   scaled bin                    Y 2^-e, 18-bit
//   equalized Z                   scaled bin conj(H) / 1024, 18-bit
//   pilot sum                     22-bit
//   rotation                      e^-j theta times sqrt(Kmod) / 2^q, Q10, 12-bit
//   channel power h2              |H|^2 / 1024, 14-bit
//   soft-bit scale S              4-bit, 2^S about the mean of h2
//   demapper                      z and h2 / 2^q in quarter soft units, 11-bit
//   soft value                    3-bit, -3 to 3
//   SIG sums                      7-bit, quarter soft units
module demodulator
  import caloocan_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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

  // long training sequence on used subcarriers -13 to 13, 1 for +1
  localparam logic [25:0] LTF_POSITIVE = 26'b01110100010001110110100101;

  // SIG second copy pattern, bit k for coded bit k
  localparam logic [11:0] SIG_PATTERN = 12'b111010100001;

  // sqrt(Kmod) / 2^q in Q10
  localparam logic signed [11:0] GAIN_QPSK = 12'sd1448;
  localparam logic signed [11:0] GAIN_QAM16 = 12'sd1619;
  localparam logic signed [11:0] GAIN_QAM64 = 12'sd1659;

  // smallest estimate exponent
  localparam logic signed [4:0] EXPONENT_MIN = -5'sd8;

  typedef enum logic [3:0] {
    IDLE,
    CONTEXT_READ,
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

  state_t     state;
  logic [7:0] step;

  // used subcarrier u (0 to 25) to FFT bin
  function automatic logic [4:0] used_bin(input logic [4:0] used);
    used_bin = used < 5'd13 ? used + 5'd19 : used - 5'd12;
  endfunction

  // data subcarrier (0 to 23) to used subcarrier, skipping pilots at 6 and 19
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
  logic [3:0]  job_channel;
  logic        job_slot;
  logic [3:0]  job_tag;
  logic [1:0]  modulation;
  logic        job_sig;

  // channel state (context word 13)
  logic signed [15:0] frequency;
  logic [15:0]        symbol_phase;
  logic [6:0]         pilot_state;
  logic               pilot_odd;
  logic signed [4:0]  exponent;
  logic [3:0]         scale;

  logic [63:0] context_word;

  assign context_word = {15'd0, scale, exponent, pilot_odd, pilot_state, symbol_phase, frequency};

  // FFT engine and its lent multiplier
  logic               fft_load;
  logic [4:0]         fft_load_index;
  logic signed [17:0] fft_load_real;
  logic signed [17:0] fft_load_imag;
  logic               fft_start;
  logic               fft_busy;
  logic               fft_done;
  logic [4:0]         fft_read_index;
  logic signed [17:0] bin_real;
  logic signed [17:0] bin_imag;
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
    .load(fft_load),
    .load_index(fft_load_index),
    .load_real(fft_load_real),
    .load_imag(fft_load_imag),
    .start(fft_start),
    .busy(fft_busy),
    .done(fft_done),
    .read_index(fft_read_index),
    .read_real(bin_real),
    .read_imag(bin_imag),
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
  logic [15:0]        table_phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  demod_sine_table u_sine (
    .clk(clk),
    .phase(table_phase),
    .cosine(cosine),
    .sine(sine)
  );

  // pilot phase
  logic               cordic_start;
  logic               cordic_busy;
  logic               cordic_done;
  logic signed [15:0] theta;
  logic signed [21:0] pilot_real;
  logic signed [21:0] pilot_imag;

  cordic_angle #(
    .WIDTH(22)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .value_real(pilot_real),
    .value_imag(pilot_imag),
    .busy(cordic_busy),
    .done(cordic_done),
    .angle(theta)
  );

  // sequencer
  state_t     next_state;
  logic [4:0] load_count;
  logic       last_load;

  assign last_load = product_valid && load_count == 5'd31;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = tag == TAG_LTF_A ? SAMPLES : CONTEXT_READ;
        end
      end
      CONTEXT_READ: begin
        if (ctx_read_valid) begin
          next_state = SAMPLES;
        end
      end
      SAMPLES: begin
        if (last_load) begin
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
        if (step == 8'd25) begin
          next_state = CONTEXT_WRITE;
        end
      end
      LTF_B_SUM: begin
        if (step == 8'd28) begin
          next_state = LTF_B_EXPONENT;
        end
      end
      LTF_B_EXPONENT: begin
        next_state = LTF_B_WRITE;
      end
      LTF_B_WRITE: begin
        if (step == 8'd29) begin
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
        if (step == 8'd84) begin
          next_state = job_sig ? SIG_WRITE : CONTEXT_WRITE;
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

  // job and channel state
  logic signed [15:0] next_phase;
  logic signed [15:0] next_frequency;
  logic               pilot_bit;
  logic signed [15:0] theta_used;

  assign theta_used = (job_tag == TAG_LTF_A || job_tag == TAG_LTF_B) ? 16'sd0 : theta;

  assign pilot_bit = pilot_state[6] ^ pilot_state[3];
  assign next_phase = symbol_phase + (frequency <<< 5) + (frequency <<< 3) + theta_used;
  assign next_frequency = frequency + 16'((17'(theta_used) + 17'sd32) >>> 6);

  logic [23:0] magnitude_sum;
  logic [17:0] power_sum;
  logic [20:0] power_rounded;

  assign power_rounded = ((21'(power_sum) << 3) - 21'(power_sum)) >> 7;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      job_channel <= channel;
      job_slot <= slot;
      job_tag <= tag;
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
      if (tag == TAG_LTF_A) begin
        frequency <= detect_frequency[16*channel +: 16];
        symbol_phase <= '0;
        pilot_state <= '1;
        pilot_odd <= 1'b0;
        exponent <= '0;
        scale <= '0;
      end
    end

    if (state == CONTEXT_READ && ctx_read_valid) begin
      frequency <= ctx_read_data[15:0];
      symbol_phase <= ctx_read_data[31:16];
      pilot_state <= ctx_read_data[38:32];
      pilot_odd <= ctx_read_data[39];
      exponent <= ctx_read_data[44:40];
      scale <= ctx_read_data[48:45];
    end

    if (state == LTF_B_EXPONENT) begin
      if (magnitude_sum < 24'd32) begin
        exponent <= EXPONENT_MIN;
      end else begin
        exponent <= 5'(leading_one(magnitude_sum)) - 5'sd13;
      end
    end

    if (state == LTF_B_WRITE && step == 8'd29) begin
      scale <= 4'(leading_one(24'(power_rounded)));
    end

    // phase loop
    if (state == CONTEXT_WRITE && step == 8'd0) begin
      symbol_phase <= next_phase;
      frequency <= next_frequency;
      if (job_tag >= TAG_SIG_FIRST) begin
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
      end else if (state == CONTEXT_WRITE && !ctx_request && step == 8'd1) begin
        ctx_request <= 1'b1;
        ctx_write <= 1'b1;
      end
    end
  end

  assign ctx_address = {job_channel, CTX_DEMOD};
  assign ctx_write_data = context_word;

  // ring reads and derotation
  logic       ring_issue;
  logic [3:0] sample_pipe;
  logic [31:0] sample;
  logic [15:0] oscillator;

  assign ring_issue = state == SAMPLES && step < 8'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable <= '0;
      sample_pipe <= '0;
    end else begin
      ring_enable <= ring_issue ? 4'(1 << job_channel[3:2]) : 4'd0;
      sample_pipe <= {sample_pipe[2:0], ring_issue};
    end
  end

  logic [7:0] ring_word;

  assign ring_word = {job_channel[1:0], job_slot, step[4:0]};

  always_ff @(posedge clk) begin
    if (ring_issue) begin
      ring_address <= {4{ring_word}};
    end
    if (sample_pipe[2]) begin
      sample <= ring_read_data[32*job_channel[3:2] +: 32];
    end
    if (state == SAMPLES && step == 8'd0) begin
      oscillator <= symbol_phase;
    end else if (sample_pipe[2]) begin
      oscillator <= oscillator + frequency;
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

  // scaled bins and estimates from the FFT memory
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;
  logic signed [11:0] estimate_real;
  logic signed [11:0] estimate_imag;

  demod_scaler u_scaler (
    .exponent(exponent),
    .value_real(bin_real),
    .value_imag(bin_imag),
    .wide_real(scaled_real),
    .wide_imag(scaled_imag),
    .narrow_real(estimate_real),
    .narrow_imag(estimate_imag)
  );

  // subcarrier counters
  logic [1:0] period_cycle;
  logic [4:0] period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycle <= '0;
      period <= '0;
    end else if (state != SUBCARRIERS) begin
      period_cycle <= '0;
      period <= '0;
    end else if (period_cycle == 2'd2) begin
      period_cycle <= '0;
      period <= period + 5'd1;
    end else begin
      period_cycle <= period_cycle + 2'd1;
    end
  end

  // subcarrier pipeline: estimate read in period p, product with the bin in
  // p + 1, rotation and power in p + 2, demap in p + 4, writes in p + 4, p + 5
  logic [4:0] read_data_index;
  logic [4:0] equalize_index;
  logic       read_slot;
  logic       equalize_slot;
  logic       rotate_slot;
  logic       capture_slot;
  logic       demap_slot;

  assign read_data_index = period;
  assign equalize_index = period - 5'd1;
  assign read_slot = state == SUBCARRIERS && period < 5'd24 && period_cycle == 2'd0;
  assign equalize_slot = state == SUBCARRIERS && period >= 5'd1 && period <= 5'd24;
  assign rotate_slot = state == SUBCARRIERS && period >= 5'd2 && period <= 5'd25;
  assign capture_slot = state == SUBCARRIERS && period >= 5'd3 && period <= 5'd26;
  assign demap_slot = state == SUBCARRIERS && period >= 5'd4 && period <= 5'd27 && period_cycle == 2'd0;

  // estimate of the word on est_read_data, low or high half
  logic [4:0]         estimate_used;
  logic signed [11:0] stored_real;
  logic signed [11:0] stored_imag;

  always_comb begin
    case (state)
      PILOTS: estimate_used = step == 8'd3 ? 5'd6 : 5'd19;
      default: estimate_used = data_used(equalize_index);
    endcase
  end

  assign stored_real = estimate_used[0] ? est_read_data[43:32] : est_read_data[11:0];
  assign stored_imag = estimate_used[0] ? est_read_data[59:48] : est_read_data[27:16];

  logic signed [11:0] held_real;
  logic signed [11:0] held_imag;
  logic signed [11:0] previous_real;
  logic signed [11:0] previous_imag;

  always_ff @(posedge clk) begin
    if (equalize_slot && period_cycle == 2'd0) begin
      held_real <= stored_real;
      held_imag <= stored_imag;
      previous_real <= held_real;
      previous_imag <= held_imag;
    end
  end

  // FFT read index
  always_comb begin
    case (state)
      LTF_A, LTF_B_WRITE: fft_read_index = used_bin(step[4:0]);
      LTF_B_SUM: fft_read_index = used_bin(5'(step - 8'd3));
      PILOTS: fft_read_index = step == 8'd3 ? 5'd25 : 5'd7;
      default: fft_read_index = used_bin(data_used(equalize_index));
    endcase
  end

  // captured products
  logic signed [17:0] equalized_real;
  logic signed [17:0] equalized_imag;
  logic signed [17:0] rotated_real;
  logic signed [17:0] rotated_imag;
  logic [13:0]        power;
  logic signed [11:0] rotation_real;
  logic signed [11:0] rotation_imag;

  // multiplier operands
  always_comb begin
    multiply = 1'b0;
    multiply_a_real = 18'(signed'(sample[15:0])) <<< 1;
    multiply_a_imag = 18'(signed'(sample[31:16])) <<< 1;
    multiply_b_real = cosine;
    multiply_b_imag = -sine;
    case (state)
      SAMPLES: begin
        multiply = sample_pipe[3];
      end
      LTF_B_WRITE: begin
        multiply = step < 8'd26;
        multiply_a_real = 18'(estimate_real);
        multiply_a_imag = 18'(estimate_imag);
        multiply_b_real = estimate_real;
        multiply_b_imag = -estimate_imag;
      end
      PILOTS: begin
        multiply = step == 8'd3 || step == 8'd4;
        multiply_a_real = scaled_real;
        multiply_a_imag = scaled_imag;
        multiply_b_real = stored_real;
        multiply_b_imag = -stored_imag;
      end
      ROTATION: begin
        multiply = step == 8'd1;
        multiply_a_real = 18'(cosine);
        multiply_a_imag = -18'(sine);
        case (modulation)
          MOD_BPSK: multiply_b_real = 12'sd1024;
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
            multiply_a_real = 18'(previous_real);
            multiply_a_imag = 18'(previous_imag);
            multiply_b_real = previous_real;
            multiply_b_imag = -previous_imag;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // products
  always_ff @(posedge clk) begin
    if (state == PILOTS && step == 8'd6) begin
      pilot_real <= (pilot_odd ^ pilot_bit) ? -22'(product_real) : 22'(product_real);
      pilot_imag <= (pilot_odd ^ pilot_bit) ? -22'(product_imag) : 22'(product_imag);
    end
    if (state == PILOTS && step == 8'd7) begin
      pilot_real <= (pilot_odd ^ pilot_bit) ? pilot_real + 22'(product_real) : pilot_real - 22'(product_real);
      pilot_imag <= (pilot_odd ^ pilot_bit) ? pilot_imag + 22'(product_imag) : pilot_imag - 22'(product_imag);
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
      power <= product_real > 21'sd16383 ? 14'd16383 : 14'(product_real);
    end
  end

  assign cordic_start = state == PILOTS && step == 8'd8;
  assign table_phase = state == SAMPLES ? oscillator : theta;

  // estimates and sums for the LTF symbols
  logic signed [15:0] ltf_real;
  logic signed [15:0] ltf_imag;
  logic signed [15:0] ltf_low_real;
  logic signed [15:0] ltf_low_imag;
  logic [4:0]         sum_used;
  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic signed [18:0] raw_real;
  logic signed [18:0] raw_imag;
  logic [18:0]        raw_magnitude_real;
  logic [18:0]        raw_magnitude_imag;

  assign ltf_real = saturate_16(LTF_POSITIVE[step[4:0]] ? 19'(bin_real) : -19'(bin_real));
  assign ltf_imag = saturate_16(LTF_POSITIVE[step[4:0]] ? 19'(bin_imag) : -19'(bin_imag));
  assign sum_used = 5'(step - 8'd3);
  assign first_real = sum_used[0] ? est_read_data[47:32] : est_read_data[15:0];
  assign first_imag = sum_used[0] ? est_read_data[63:48] : est_read_data[31:16];
  assign raw_real = ((LTF_POSITIVE[sum_used] ? 19'(bin_real) : -19'(bin_real)) + 19'(first_real) + 19'sd1) >>> 1;
  assign raw_imag = ((LTF_POSITIVE[sum_used] ? 19'(bin_imag) : -19'(bin_imag)) + 19'(first_imag) + 19'sd1) >>> 1;

  assign raw_magnitude_real = raw_real < 0 ? 19'(-raw_real) : 19'(raw_real);
  assign raw_magnitude_imag = raw_imag < 0 ? 19'(-raw_imag) : 19'(raw_imag);

  assign fft_load = (state == SAMPLES && product_valid) || (state == LTF_B_SUM && step >= 8'd3);
  assign fft_load_index = state == SAMPLES ? load_count : bit_reverse(used_bin(sum_used));
  assign fft_load_real = state == SAMPLES ? 18'(product_real) : 18'(raw_real);
  assign fft_load_imag = state == SAMPLES ? 18'(product_imag) : 18'(raw_imag);

  always_ff @(posedge clk) begin
    if (state == LTF_A) begin
      ltf_low_real <= ltf_real;
      ltf_low_imag <= ltf_imag;
    end
    if (state == LTF_B_WRITE) begin
      ltf_low_real <= 16'(estimate_real);
      ltf_low_imag <= 16'(estimate_imag);
    end
    if (state == TRANSFORM) begin
      magnitude_sum <= '0;
      power_sum <= '0;
    end
    if (state == LTF_B_SUM && step >= 8'd3) begin
      magnitude_sum <= magnitude_sum + 24'(raw_magnitude_real) + 24'(raw_magnitude_imag);
    end
    if (state == LTF_B_WRITE && step >= 8'd3 && step <= 8'd28) begin
      power_sum <= power_sum + 18'(product_real);
    end
  end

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
          est_enable <= step[0] && step <= 8'd25;
          est_write <= 1'b1;
        end
        LTF_B_SUM: begin
          est_enable <= !step[0] && step < 8'd26;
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
        est_address <= {job_channel, step[4:1]};
        est_write_data <= {ltf_imag, ltf_real, ltf_low_imag, ltf_low_real};
      end
      LTF_B_WRITE: begin
        est_address <= {job_channel, step[4:1]};
        est_write_data <= {16'(estimate_imag), 16'(estimate_real), ltf_low_imag, ltf_low_real};
      end
      LTF_B_SUM: begin
        est_address <= {job_channel, step[4:1]};
      end
      PILOTS: begin
        est_address <= {job_channel, step == 8'd0 ? 4'd3 : 4'd9};
      end
      default: begin
        est_address <= {job_channel, 4'(data_used(read_data_index) >> 1)};
      end
    endcase
  end

  // demapping and deinterleaving
  logic [2:0]         column;
  logic [1:0]         row;
  logic [17:0]        demapper_values;
  logic signed [5:0]  fine_real;
  logic [47:0]        positions;

  demod_demapper u_demapper (
    .modulation(modulation),
    .scale(scale),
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
    end else if (demap_slot) begin
      if (row == 2'd2) begin
        row <= '0;
        column <= column + 3'd1;
      end else begin
        row <= row + 2'd1;
      end
    end
  end

  // soft values of the last subcarrier, written two a cycle
  logic [17:0] demapped;
  logic [47:0] demapped_positions;
  logic        demapped_valid;
  logic [1:0]  pair;
  logic [2:0]  pairs;

  always_comb begin
    case (modulation)
      MOD_BPSK, MOD_QPSK: pairs = 3'd1;
      MOD_QAM16: pairs = 3'd2;
      default: pairs = 3'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (demap_slot) begin
      demapped <= demapper_values;
      demapped_positions <= positions;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demapped_valid <= 1'b0;
      pair <= '0;
    end else begin
      if (demap_slot) begin
        demapped_valid <= !job_sig;
        pair <= '0;
      end else if (demapped_valid) begin
        pair <= pair + 2'd1;
        if (3'(pair) + 3'd1 == pairs) begin
          demapped_valid <= 1'b0;
        end
      end
    end
  end

  // SIG copies summed in quarter units
  logic signed [6:0] sig_sum [12];
  logic [3:0]        sig_position;
  logic              sig_negate;
  logic [7:0]        sig_coded;

  assign sig_coded = positions[7:0];
  assign sig_position = sig_coded >= 8'd12 ? 4'(sig_coded - 8'd12) : 4'(sig_coded);
  assign sig_negate = sig_coded >= 8'd12 && SIG_PATTERN[sig_position];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (state == ROTATION) begin
        sig_sum[k] <= '0;
      end else if (demap_slot && job_sig && sig_position == 4'(k)) begin
        sig_sum[k] <= sig_sum[k] + (sig_negate ? -7'(fine_real) : 7'(fine_real));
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

  // soft buffer ports, two of six used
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
      soft_value[2:0] <= demapped[6*pair +: 3];
      soft_value[5:3] <= demapped[6*pair+3 +: 3];
    end
  end

endmodule
