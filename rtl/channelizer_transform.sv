// Branch buffer, half-bin rotation, 16-point FFT and output of the channelizer.
// The sixteen branch sums of a pass wait in a buffer until the FFT engine is
// free, then go through the engine's multiplier for the rotation by
// e^(j pi p / 16) and into its memory. The sum over p of w_p e^(+j 2 pi k p / 16)
// is taken as a forward FFT of the values with real and imaginary parts
// swapped, swapping back at the output, so bin k is channel k. Channels leave
// every other cycle, with the frame sign applied, rounded and saturated.
module channelizer_transform (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               abort,
  input  logic               invalidate,

  // branch sums of the pass
  input  logic               branch_valid,
  input  logic [3:0]         branch_index,
  input  logic signed [17:0] branch_real,
  input  logic signed [17:0] branch_imag,
  input  logic               pass_done,
  input  logic               pass_ok,
  output logic               ready,
  output logic               idle,

  // channel samples
  output logic               out_valid,
  output logic [3:0]         out_channel,
  output logic [31:0]        out_sample,
  output logic [15:0]        out_frame,
  output logic               out_frame_ok
);

  localparam int WIDTH = 18;
  localparam int TWIDDLE_WIDTH = 12;

  // e^(j pi p / 16) in Q2.14, rounded to the twiddle width
  function automatic logic signed [15:0] rotation_cosine(input logic [3:0] p);
    case (p)
      4'd0: rotation_cosine = 16'sd16384;
      4'd1: rotation_cosine = 16'sd16069;
      4'd2: rotation_cosine = 16'sd15137;
      4'd3: rotation_cosine = 16'sd13623;
      4'd4: rotation_cosine = 16'sd11585;
      4'd5: rotation_cosine = 16'sd9102;
      4'd6: rotation_cosine = 16'sd6270;
      4'd7: rotation_cosine = 16'sd3196;
      4'd8: rotation_cosine = 16'sd0;
      4'd9: rotation_cosine = -16'sd3196;
      4'd10: rotation_cosine = -16'sd6270;
      4'd11: rotation_cosine = -16'sd9102;
      4'd12: rotation_cosine = -16'sd11585;
      4'd13: rotation_cosine = -16'sd13623;
      4'd14: rotation_cosine = -16'sd15137;
      default: rotation_cosine = -16'sd16069;
    endcase
  endfunction

  function automatic logic signed [15:0] rotation_sine(input logic [3:0] p);
    case (p)
      4'd0: rotation_sine = 16'sd0;
      4'd1: rotation_sine = 16'sd3196;
      4'd2: rotation_sine = 16'sd6270;
      4'd3: rotation_sine = 16'sd9102;
      4'd4: rotation_sine = 16'sd11585;
      4'd5: rotation_sine = 16'sd13623;
      4'd6: rotation_sine = 16'sd15137;
      4'd7: rotation_sine = 16'sd16069;
      4'd8: rotation_sine = 16'sd16384;
      4'd9: rotation_sine = 16'sd16069;
      4'd10: rotation_sine = 16'sd15137;
      4'd11: rotation_sine = 16'sd13623;
      4'd12: rotation_sine = 16'sd11585;
      4'd13: rotation_sine = 16'sd9102;
      4'd14: rotation_sine = 16'sd6270;
      default: rotation_sine = 16'sd3196;
    endcase
  endfunction

  function automatic logic signed [TWIDDLE_WIDTH-1:0] rotation_round(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = 17'(value) + 17'((1 << (16 - TWIDDLE_WIDTH)) >> 1);
    rotation_round = TWIDDLE_WIDTH'(rounded >>> (16 - TWIDDLE_WIDTH));
  endfunction

  // branch buffer
  logic signed [17:0] buffer_real [16];
  logic signed [17:0] buffer_imag [16];
  logic               buffer_full;
  logic               buffer_ok;
  logic               buffer_clock;

  bank_clock_gate u_cg_branches (
    .clk(clk),
    .enable(branch_valid),
    .test_mode(test_mode),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (branch_valid) begin
      buffer_real[branch_index] <= branch_real;
      buffer_imag[branch_index] <= branch_imag;
    end
  end

  // engine
  logic                    fft_start;
  logic                    fft_busy;
  logic                    fft_done;
  logic                    multiply;
  logic [3:0]              multiply_index;
  logic                    product_valid;
  logic signed [WIDTH+2:0] product_real;
  logic signed [WIDTH+2:0] product_imag;
  logic [3:0]              load_index;
  logic [3:0]              read_index;
  logic signed [WIDTH-1:0] bin_real;
  logic signed [WIDTH-1:0] bin_imag;

  fft_engine #(
    .POINTS(16),
    .WIDTH(WIDTH),
    .TWIDDLE_WIDTH(TWIDDLE_WIDTH),
    .SCALE(1'b0)
  ) u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(product_valid),
    .load_index(load_index),
    .load_real(WIDTH'(product_imag)),
    .load_imag(WIDTH'(product_real)),
    .start(fft_start),
    .busy(fft_busy),
    .done(fft_done),
    .read_index(read_index),
    .read_real(bin_real),
    .read_imag(bin_imag),
    .multiply(multiply),
    .multiply_a_real(buffer_real[multiply_index]),
    .multiply_a_imag(buffer_imag[multiply_index]),
    .multiply_b_real(rotation_round(rotation_cosine(multiply_index))),
    .multiply_b_imag(rotation_round(rotation_sine(multiply_index))),
    .product_valid(product_valid),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  // Loading starts once the previous frame has been read out of the engine.
  // The buffer is read from entry 15 down, the order in which the next pass
  // writes it, so the next pass may start as soon as loading has.
  logic loading;
  logic loaded;
  logic fft_ok;
  logic reading;
  logic read_phase;
  logic output_ok;
  logic start_loading;

  assign start_loading = buffer_full && !loading && !loaded && !fft_busy && !fft_start && !reading && !fft_done;
  assign ready = !buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      buffer_ok <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      multiply <= 1'b0;
      multiply_index <= 4'd0;
      load_index <= 4'd0;
      fft_start <= 1'b0;
      fft_ok <= 1'b0;
    end else begin
      fft_start <= 1'b0;
      if (abort) begin
        buffer_full <= 1'b0;
        loading <= 1'b0;
        loaded <= 1'b0;
        multiply <= 1'b0;
      end else begin
        if (pass_done) begin
          buffer_full <= 1'b1;
          buffer_ok <= pass_ok && !invalidate;
        end else if (start_loading) begin
          buffer_full <= 1'b0;
        end

        // rotations, one a cycle from entry 15 down
        if (start_loading) begin
          loading <= 1'b1;
          multiply <= 1'b1;
          multiply_index <= 4'd15;
          load_index <= 4'd15;
          fft_ok <= buffer_ok && !invalidate;
        end else if (multiply) begin
          multiply <= multiply_index != 4'd0;
          multiply_index <= multiply_index - 4'd1;
        end

        // loads, three cycles behind
        if (product_valid && loading) begin
          load_index <= load_index - 4'd1;
          if (load_index == 4'd0) begin
            loading <= 1'b0;
            loaded <= 1'b1;
          end
        end

        if (loaded) begin
          loaded <= 1'b0;
          fft_start <= 1'b1;
        end
      end
      if (invalidate || abort) begin
        buffer_ok <= 1'b0;
        fft_ok <= 1'b0;
      end
    end
  end

  // readout, one channel every other cycle
  logic [15:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_phase <= 1'b0;
      read_index <= 4'd0;
      frame_count <= 16'd0;
      output_ok <= 1'b0;
    end else begin
      if (fft_done) begin
        reading <= 1'b1;
        read_phase <= 1'b0;
        read_index <= 4'd0;
        frame_count <= frame_count + 16'd1;
        output_ok <= fft_ok && !invalidate && !abort;
      end else if (reading) begin
        read_phase <= ~read_phase;
        if (read_phase) begin
          read_index <= read_index + 4'd1;
          reading <= read_index != 4'd15;
        end
      end
      if (invalidate || abort) begin
        output_ok <= 1'b0;
      end
    end
  end

  // The bin is held in the first cycle of its pair and leaves the second, so
  // that the engine's read port and the rounding get a cycle each.
  logic signed [WIDTH-1:0] held_real;
  logic signed [WIDTH-1:0] held_imag;

  always_ff @(posedge clk) begin
    if (reading && !read_phase) begin
      held_real <= bin_real;
      held_imag <= bin_imag;
    end
  end

  // sign of the frame, rounding to whole samples, saturation
  logic signed [WIDTH:0]   signed_real;
  logic signed [WIDTH:0]   signed_imag;
  logic signed [WIDTH:0]   rounded_real;
  logic signed [WIDTH:0]   rounded_imag;
  logic signed [15:0]      sample_real;
  logic signed [15:0]      sample_imag;

  function automatic logic signed [15:0] saturate(input logic signed [WIDTH:0] value);
    if (value > (WIDTH + 1)'(32767)) begin
      saturate = 16'sd32767;
    end else if (value < -(WIDTH + 1)'(32768)) begin
      saturate = -16'sd32768;
    end else begin
      saturate = 16'(value);
    end
  endfunction

  assign signed_real = frame_count[0] ? -(WIDTH + 1)'(held_imag) : (WIDTH + 1)'(held_imag);
  assign signed_imag = frame_count[0] ? -(WIDTH + 1)'(held_real) : (WIDTH + 1)'(held_real);
  assign rounded_real = (signed_real + (WIDTH + 1)'(1)) >>> 1;
  assign rounded_imag = (signed_imag + (WIDTH + 1)'(1)) >>> 1;
  assign sample_real = saturate(rounded_real);
  assign sample_imag = saturate(rounded_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_channel <= 4'd0;
      out_sample <= 32'd0;
      out_frame <= 16'd0;
      out_frame_ok <= 1'b0;
    end else begin
      out_valid <= reading && read_phase;
      if (reading && read_phase) begin
        out_channel <= read_index;
        out_sample <= {sample_imag, sample_real};
        out_frame <= frame_count;
        out_frame_ok <= output_ok && !invalidate && !abort;
      end
    end
  end

  assign idle = !buffer_full && !loading && !loaded && !fft_start && !fft_busy && !fft_done && !reading;

endmodule
