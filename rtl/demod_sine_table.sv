// Cosine and sine of a 16-bit phase, Q10, from a quarter-wave table of 256 steps a turn
module demod_sine_table (
  input  logic               clk,
  input  logic [15:0]        phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // sin(2 pi i / 256) for i = 0 to 64
  function automatic logic [10:0] quarter_sine(input logic [6:0] i);
    case (i)
      7'd0: quarter_sine = 11'd0;
      7'd1: quarter_sine = 11'd25;
      7'd2: quarter_sine = 11'd50;
      7'd3: quarter_sine = 11'd75;
      7'd4: quarter_sine = 11'd100;
      7'd5: quarter_sine = 11'd125;
      7'd6: quarter_sine = 11'd150;
      7'd7: quarter_sine = 11'd175;
      7'd8: quarter_sine = 11'd200;
      7'd9: quarter_sine = 11'd224;
      7'd10: quarter_sine = 11'd249;
      7'd11: quarter_sine = 11'd273;
      7'd12: quarter_sine = 11'd297;
      7'd13: quarter_sine = 11'd321;
      7'd14: quarter_sine = 11'd345;
      7'd15: quarter_sine = 11'd369;
      7'd16: quarter_sine = 11'd392;
      7'd17: quarter_sine = 11'd415;
      7'd18: quarter_sine = 11'd438;
      7'd19: quarter_sine = 11'd460;
      7'd20: quarter_sine = 11'd483;
      7'd21: quarter_sine = 11'd505;
      7'd22: quarter_sine = 11'd526;
      7'd23: quarter_sine = 11'd548;
      7'd24: quarter_sine = 11'd569;
      7'd25: quarter_sine = 11'd590;
      7'd26: quarter_sine = 11'd610;
      7'd27: quarter_sine = 11'd630;
      7'd28: quarter_sine = 11'd650;
      7'd29: quarter_sine = 11'd669;
      7'd30: quarter_sine = 11'd688;
      7'd31: quarter_sine = 11'd706;
      7'd32: quarter_sine = 11'd724;
      7'd33: quarter_sine = 11'd742;
      7'd34: quarter_sine = 11'd759;
      7'd35: quarter_sine = 11'd775;
      7'd36: quarter_sine = 11'd792;
      7'd37: quarter_sine = 11'd807;
      7'd38: quarter_sine = 11'd822;
      7'd39: quarter_sine = 11'd837;
      7'd40: quarter_sine = 11'd851;
      7'd41: quarter_sine = 11'd865;
      7'd42: quarter_sine = 11'd878;
      7'd43: quarter_sine = 11'd891;
      7'd44: quarter_sine = 11'd903;
      7'd45: quarter_sine = 11'd915;
      7'd46: quarter_sine = 11'd926;
      7'd47: quarter_sine = 11'd936;
      7'd48: quarter_sine = 11'd946;
      7'd49: quarter_sine = 11'd955;
      7'd50: quarter_sine = 11'd964;
      7'd51: quarter_sine = 11'd972;
      7'd52: quarter_sine = 11'd980;
      7'd53: quarter_sine = 11'd987;
      7'd54: quarter_sine = 11'd993;
      7'd55: quarter_sine = 11'd999;
      7'd56: quarter_sine = 11'd1004;
      7'd57: quarter_sine = 11'd1009;
      7'd58: quarter_sine = 11'd1013;
      7'd59: quarter_sine = 11'd1016;
      7'd60: quarter_sine = 11'd1019;
      7'd61: quarter_sine = 11'd1021;
      7'd62: quarter_sine = 11'd1023;
      7'd63: quarter_sine = 11'd1024;
      default: quarter_sine = 11'd1024;
    endcase
  endfunction

  // nearest table step
  logic [7:0]  step;
  logic [1:0]  quadrant;
  logic [6:0]  offset;
  logic [10:0] rising;
  logic [10:0] falling;

  assign step = 8'((17'(phase) + 17'd128) >> 8);
  assign quadrant = step[7:6];
  assign offset = {1'b0, step[5:0]};
  assign rising = quarter_sine(offset);
  assign falling = quarter_sine(7'd64 - offset);

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        sine <= 12'(rising);
        cosine <= 12'(falling);
      end
      2'd1: begin
        sine <= 12'(falling);
        cosine <= -12'(rising);
      end
      2'd2: begin
        sine <= -12'(rising);
        cosine <= -12'(falling);
      end
      default: begin
        sine <= -12'(falling);
        cosine <= 12'(rising);
      end
    endcase
  end

endmodule
