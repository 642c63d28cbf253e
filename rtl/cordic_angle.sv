// Angle of a complex value by an iterative vectoring CORDIC.
// On start the value is turned into the right half-plane, then shifted left
// in five steps (16, 8, 4, 2, 1) as far as the headroom allows, so that small
// values keep their accuracy, and then rotated towards the real axis, one
// micro-rotation a cycle, while the angles of the rotations are summed. The
// angle is a signed fraction of a turn (32768 is half a turn) and is valid
// with done, 23 cycles after start.
module cordic_angle #(
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] value_real,
  input  logic signed [WIDTH-1:0] value_imag,
  output logic                    busy,
  output logic                    done,
  output logic signed [15:0]      angle
);

  localparam int ITERATIONS = 16;
  localparam int NORMALIZE_STEPS = 5;

  // Three bits on top hold the negated most negative value and the CORDIC
  // gain of 1.65 (a normalized value fits in WORK_WIDTH - 2 bits).
  localparam int WORK_WIDTH = WIDTH + 3;

  // arctangent of 2^-i in 2^-18 turns
  function automatic logic [17:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0: arctangent = 18'd32768;
      4'd1: arctangent = 18'd19344;
      4'd2: arctangent = 18'd10221;
      4'd3: arctangent = 18'd5188;
      4'd4: arctangent = 18'd2604;
      4'd5: arctangent = 18'd1303;
      4'd6: arctangent = 18'd652;
      4'd7: arctangent = 18'd326;
      4'd8: arctangent = 18'd163;
      4'd9: arctangent = 18'd81;
      4'd10: arctangent = 18'd41;
      4'd11: arctangent = 18'd20;
      4'd12: arctangent = 18'd10;
      4'd13: arctangent = 18'd5;
      4'd14: arctangent = 18'd3;
      default: arctangent = 18'd1;
    endcase
  endfunction

  logic signed [WORK_WIDTH-1:0] x;
  logic signed [WORK_WIDTH-1:0] y;
  logic signed [17:0]           z;
  logic                         normalizing;
  logic [3:0]                   step;
  logic                         finish;

  // normalization candidates
  logic [NORMALIZE_STEPS-1:0]   shift_fits;
  logic signed [WORK_WIDTH-1:0] x_candidate [NORMALIZE_STEPS];
  logic signed [WORK_WIDTH-1:0] y_candidate [NORMALIZE_STEPS];

  for (genvar n = 0; n < NORMALIZE_STEPS; n++) begin : g_normalize
    localparam int AMOUNT = 16 >> n;
    localparam int TOP = WORK_WIDTH - 3 - AMOUNT;

    if (TOP >= 0) begin : g_fits
      logic signed [WORK_WIDTH-1:0] x_top;
      logic signed [WORK_WIDTH-1:0] y_top;

      assign x_top = x >>> TOP;
      assign y_top = y >>> TOP;
      assign shift_fits[n] = (x_top == '0 || x_top == '1) && (y_top == '0 || y_top == '1);
    end else begin : g_too_far
      assign shift_fits[n] = 1'b0;
    end

    assign x_candidate[n] = x <<< AMOUNT;
    assign y_candidate[n] = y <<< AMOUNT;
  end

  // The normalization steps are kept one-hot, and the rotation has its own
  // shift count and angle register beside the step counter, so that the
  // shifters and the angle sum are not behind the control decode.
  logic [NORMALIZE_STEPS-1:0]   normalize_stage;
  logic [3:0]                   shift;
  logic [17:0]                  rotation_angle;
  logic                         normalize_fits;
  logic signed [WORK_WIDTH-1:0] x_normalized;
  logic signed [WORK_WIDTH-1:0] y_normalized;

  always_comb begin
    normalize_fits = 1'b0;
    x_normalized = '0;
    y_normalized = '0;
    for (int n = 0; n < NORMALIZE_STEPS; n++) begin
      if (normalize_stage[n]) begin
        normalize_fits |= shift_fits[n];
        x_normalized |= x_candidate[n];
        y_normalized |= y_candidate[n];
      end
    end
  end

  logic signed [WORK_WIDTH-1:0] start_real;
  logic signed [WORK_WIDTH-1:0] start_imag;
  logic signed [WORK_WIDTH-1:0] x_shifted;
  logic signed [WORK_WIDTH-1:0] y_shifted;
  logic signed [15:0]           z_rounded;

  assign start_real = WORK_WIDTH'(value_real);
  assign start_imag = WORK_WIDTH'(value_imag);
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;
  assign z_rounded = 16'((z + 18'sd2) >>> 2);

  // Micro-rotation sums in carry-select form: the upper half is formed for
  // both carries from the lower half, so that no carry runs the full width.
  localparam int LOW_WIDTH = WORK_WIDTH / 2;
  localparam int HIGH_WIDTH = WORK_WIDTH - LOW_WIDTH;

  logic                         turn_down;
  logic [WORK_WIDTH-1:0]        x_addend;
  logic [WORK_WIDTH-1:0]        y_addend;
  logic [LOW_WIDTH:0]           x_low;
  logic [LOW_WIDTH:0]           y_low;
  logic [HIGH_WIDTH-1:0]        x_high [2];
  logic [HIGH_WIDTH-1:0]        y_high [2];
  logic signed [WORK_WIDTH-1:0] x_rotated;
  logic signed [WORK_WIDTH-1:0] y_rotated;

  assign turn_down = y >= 0;
  assign x_addend = turn_down ? y_shifted : ~y_shifted;
  assign y_addend = turn_down ? ~x_shifted : x_shifted;
  assign x_low = (LOW_WIDTH + 1)'(x[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(x_addend[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(!turn_down);
  assign y_low = (LOW_WIDTH + 1)'(y[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(y_addend[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(turn_down);
  assign x_high[0] = x[WORK_WIDTH-1:LOW_WIDTH] + x_addend[WORK_WIDTH-1:LOW_WIDTH];
  assign x_high[1] = x[WORK_WIDTH-1:LOW_WIDTH] + x_addend[WORK_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(1);
  assign y_high[0] = y[WORK_WIDTH-1:LOW_WIDTH] + y_addend[WORK_WIDTH-1:LOW_WIDTH];
  assign y_high[1] = y[WORK_WIDTH-1:LOW_WIDTH] + y_addend[WORK_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(1);
  assign x_rotated = {x_high[x_low[LOW_WIDTH]], x_low[LOW_WIDTH-1:0]};
  assign y_rotated = {y_high[y_low[LOW_WIDTH]], y_low[LOW_WIDTH-1:0]};

  // Pre-rotation negation split the same way: the upper half is negated
  // only when the lower half is zero, and inverted otherwise.
  function automatic logic [WORK_WIDTH-1:0] negated(input logic [WORK_WIDTH-1:0] value);
    logic [LOW_WIDTH-1:0]  low;
    logic [HIGH_WIDTH-1:0] high;
    low = -value[LOW_WIDTH-1:0];
    high = value[LOW_WIDTH-1:0] == '0 ? -value[WORK_WIDTH-1:LOW_WIDTH] : ~value[WORK_WIDTH-1:LOW_WIDTH];
    negated = {high, low};
  endfunction

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      normalizing <= 1'b0;
      step <= 4'd0;
      finish <= 1'b0;
      normalize_stage <= '0;
      shift <= 4'd0;
      rotation_angle <= 18'd0;
    end else begin
      finish <= busy && !normalizing && step == 4'(ITERATIONS - 1);
      if (start && !busy) begin
        busy <= 1'b1;
        normalizing <= 1'b1;
        step <= 4'd0;
        normalize_stage <= NORMALIZE_STEPS'(1);
        shift <= 4'd0;
        rotation_angle <= arctangent(4'd0);
      end else if (busy && normalizing) begin
        normalizing <= step != 4'(NORMALIZE_STEPS - 1);
        step <= step == 4'(NORMALIZE_STEPS - 1) ? 4'd0 : step + 4'd1;
        normalize_stage <= normalize_stage << 1;
      end else if (busy) begin
        busy <= step != 4'(ITERATIONS - 1);
        step <= step + 4'd1;
        shift <= shift + 4'd1;
        rotation_angle <= arctangent(shift + 4'd1);
      end
    end
  end

  // pre-rotation, normalization and micro-rotations
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      if (value_real < 0) begin
        x <= negated(start_real);
        y <= negated(start_imag);
        z <= 18'sh20000;
      end else begin
        x <= start_real;
        y <= start_imag;
        z <= 18'sd0;
      end
    end else if (busy && normalizing) begin
      if (normalize_fits) begin
        x <= x_normalized;
        y <= y_normalized;
      end
    end else if (busy) begin
      x <= x_rotated;
      y <= y_rotated;
      if (turn_down) begin
        z <= z + rotation_angle;
      end else begin
        z <= z - rotation_angle;
      end
    end
  end

  // result, rounded to 2^-16 turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      angle <= 16'sd0;
    end else begin
      done <= finish;
      if (finish) begin
        angle <= z_rounded;
      end
    end
  end

endmodule
