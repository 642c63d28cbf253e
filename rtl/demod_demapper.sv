// Soft values of one equalized subcarrier, three pipeline stages
module demod_demapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [1:0]         modulation,
  input  logic [3:0]         quarter_shift,
  input  logic signed [17:0] value_real,
  input  logic signed [17:0] value_imag,
  input  logic [14:0]        power,
  output logic [17:0]        values,
  // SIG values are combined before rounding, a stage ahead of values
  output logic signed [5:0]  fine_real
);

  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;

  // Values go to quarter soft units first: the half-spacing at the mean channel
  // power becomes 8 to 16, so the soft value of an inner point is 2 to 4.
  logic [14:0] spacing;

  always_comb begin
    case (modulation)
      MOD_BPSK, MOD_QPSK: spacing = power;
      MOD_QAM16: spacing = power >> 1;
      default: spacing = power >> 2;
    endcase
  end

  function automatic logic signed [10:0] to_quarter(input logic signed [18:0] value, input logic [3:0] shift);
    logic signed [18:0] half;
    logic signed [18:0] shifted;
    half = 19'((20'sd1 <<< shift) >>> 1);
    shifted = (value + half) >>> shift;
    if (shifted > 19'sd511) begin
      to_quarter = 11'sd511;
    end else if (shifted < -19'sd511) begin
      to_quarter = -11'sd511;
    end else begin
      to_quarter = 11'(shifted);
    end
  endfunction

  // soft value of a quarter-unit value that already holds the rounding 2
  function automatic logic [2:0] to_soft(input logic signed [12:0] value);
    logic signed [12:0] rounded;
    rounded = value >>> 2;
    if (rounded > 13'sd3) begin
      to_soft = 3'sd3;
    end else if (rounded < -13'sd3) begin
      to_soft = -3'sd3;
    end else begin
      to_soft = 3'(rounded);
    end
  endfunction

  // first stage: quarter soft units
  logic [1:0]         loaded;
  logic signed [10:0] quarter_real;
  logic signed [10:0] quarter_imag;
  logic signed [10:0] quarter_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= {loaded[0], load};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      quarter_real <= to_quarter(19'(value_real), quarter_shift);
      quarter_imag <= to_quarter(19'(value_imag), quarter_shift);
      quarter_spacing <= to_quarter(19'(spacing), quarter_shift);
    end
  end

  // second stage: distances to the decision levels, with the rounding 2
  logic signed [12:0] magnitude_real;
  logic signed [12:0] magnitude_imag;
  logic signed [12:0] two_spacing;
  logic signed [12:0] four_spacing;
  logic signed [12:0] inner_spacing;
  logic signed [12:0] sign_real;
  logic signed [12:0] sign_imag;
  logic signed [12:0] inner_real;
  logic signed [12:0] inner_imag;
  logic signed [12:0] middle_real;
  logic signed [12:0] middle_imag;
  logic signed [12:0] outer_spacing;

  assign magnitude_real = quarter_real < 0 ? -13'(quarter_real) : 13'(quarter_real);
  assign magnitude_imag = quarter_imag < 0 ? -13'(quarter_imag) : 13'(quarter_imag);
  assign two_spacing = 13'(quarter_spacing) <<< 1;
  assign four_spacing = 13'(quarter_spacing) <<< 2;
  assign inner_spacing = modulation == MOD_QAM16 ? two_spacing : four_spacing;

  always_ff @(posedge clk) begin
    if (loaded[0]) begin
      sign_real <= 13'(quarter_real) + 13'sd2;
      sign_imag <= 13'(quarter_imag) + 13'sd2;
      inner_real <= inner_spacing + 13'sd2 - magnitude_real;
      inner_imag <= inner_spacing + 13'sd2 - magnitude_imag;
      middle_real <= magnitude_real - four_spacing;
      middle_imag <= magnitude_imag - four_spacing;
      outer_spacing <= two_spacing + 13'sd2;
      fine_real <= quarter_real > 11'sd31 ? 6'sd31 : (quarter_real < -11'sd31 ? -6'sd31 : 6'(quarter_real));
    end
  end

  // third stage: soft values
  logic signed [12:0] outer_real;
  logic signed [12:0] outer_imag;

  assign outer_real = outer_spacing - (middle_real < 0 ? -middle_real : middle_real);
  assign outer_imag = outer_spacing - (middle_imag < 0 ? -middle_imag : middle_imag);

  // bits in subcarrier order, I half first
  always_ff @(posedge clk) begin
    if (loaded[1]) begin
      values <= '0;
      case (modulation)
        MOD_BPSK: begin
          values[2:0] <= to_soft(sign_real);
        end
        MOD_QPSK: begin
          values[2:0] <= to_soft(sign_real);
          values[5:3] <= to_soft(sign_imag);
        end
        MOD_QAM16: begin
          values[2:0] <= to_soft(sign_real);
          values[5:3] <= to_soft(inner_real);
          values[8:6] <= to_soft(sign_imag);
          values[11:9] <= to_soft(inner_imag);
        end
        default: begin
          values[2:0] <= to_soft(sign_real);
          values[5:3] <= to_soft(inner_real);
          values[8:6] <= to_soft(outer_real);
          values[11:9] <= to_soft(sign_imag);
          values[14:12] <= to_soft(inner_imag);
          values[17:15] <= to_soft(outer_imag);
        end
      endcase
    end
  end

endmodule
