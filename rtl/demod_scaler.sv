// Bin or estimate scaled by the channel's estimate exponent e, 2^-e, with
// the shift decoded ahead: left by distance for a negative e, else right by
// distance with rounding
module demod_scaler (
  input  logic               left,
  input  logic [3:0]         distance,
  input  logic signed [17:0] value_real,
  input  logic signed [17:0] value_imag,
  output logic signed [17:0] wide_real,
  output logic signed [17:0] wide_imag,
  output logic signed [11:0] narrow_real,
  output logic signed [11:0] narrow_imag
);

  function automatic logic signed [26:0] scale(input logic signed [17:0] value);
    logic signed [26:0] extended;
    extended = 27'(value);
    // Rounding right shift as a shift of the doubled value and an increment,
    // which is shorter than adding half a step ahead of the shifter.
    if (left) begin
      scale = extended <<< distance;
    end else begin
      scale = (((extended <<< 1) >>> distance) + 27'sd1) >>> 1;
    end
  endfunction

  function automatic logic signed [17:0] clip_wide(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      clip_wide = 18'sd131071;
    end else if (value < -27'sd131071) begin
      clip_wide = -18'sd131071;
    end else begin
      clip_wide = 18'(value);
    end
  endfunction

  function automatic logic signed [11:0] clip_narrow(input logic signed [26:0] value);
    if (value > 27'sd2047) begin
      clip_narrow = 12'sd2047;
    end else if (value < -27'sd2047) begin
      clip_narrow = -12'sd2047;
    end else begin
      clip_narrow = 12'(value);
    end
  endfunction

  logic signed [26:0] scaled_real;
  logic signed [26:0] scaled_imag;

  assign scaled_real = scale(value_real);
  assign scaled_imag = scale(value_imag);
  assign wide_real = clip_wide(scaled_real);
  assign wide_imag = clip_wide(scaled_imag);
  assign narrow_real = clip_narrow(scaled_real);
  assign narrow_imag = clip_narrow(scaled_imag);

endmodule
