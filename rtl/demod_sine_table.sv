// Cosine and sine of a table step, Q10, from a quarter-wave table of 512 steps a turn
module demod_sine_table (
  input  logic               clk,
  input  logic [8:0]         step,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // sin(2 pi i / 512) for i = 0 to 128
  function automatic logic [10:0] quarter_sine(input logic [7:0] i);
    case (i)
      8'd0: quarter_sine = 11'd0;
      8'd1: quarter_sine = 11'd13;
      8'd2: quarter_sine = 11'd25;
      8'd3: quarter_sine = 11'd38;
      8'd4: quarter_sine = 11'd50;
      8'd5: quarter_sine = 11'd63;
      8'd6: quarter_sine = 11'd75;
      8'd7: quarter_sine = 11'd88;
      8'd8: quarter_sine = 11'd100;
      8'd9: quarter_sine = 11'd113;
      8'd10: quarter_sine = 11'd125;
      8'd11: quarter_sine = 11'd138;
      8'd12: quarter_sine = 11'd150;
      8'd13: quarter_sine = 11'd163;
      8'd14: quarter_sine = 11'd175;
      8'd15: quarter_sine = 11'd187;
      8'd16: quarter_sine = 11'd200;
      8'd17: quarter_sine = 11'd212;
      8'd18: quarter_sine = 11'd224;
      8'd19: quarter_sine = 11'd237;
      8'd20: quarter_sine = 11'd249;
      8'd21: quarter_sine = 11'd261;
      8'd22: quarter_sine = 11'd273;
      8'd23: quarter_sine = 11'd285;
      8'd24: quarter_sine = 11'd297;
      8'd25: quarter_sine = 11'd309;
      8'd26: quarter_sine = 11'd321;
      8'd27: quarter_sine = 11'd333;
      8'd28: quarter_sine = 11'd345;
      8'd29: quarter_sine = 11'd357;
      8'd30: quarter_sine = 11'd369;
      8'd31: quarter_sine = 11'd380;
      8'd32: quarter_sine = 11'd392;
      8'd33: quarter_sine = 11'd403;
      8'd34: quarter_sine = 11'd415;
      8'd35: quarter_sine = 11'd426;
      8'd36: quarter_sine = 11'd438;
      8'd37: quarter_sine = 11'd449;
      8'd38: quarter_sine = 11'd460;
      8'd39: quarter_sine = 11'd472;
      8'd40: quarter_sine = 11'd483;
      8'd41: quarter_sine = 11'd494;
      8'd42: quarter_sine = 11'd505;
      8'd43: quarter_sine = 11'd516;
      8'd44: quarter_sine = 11'd526;
      8'd45: quarter_sine = 11'd537;
      8'd46: quarter_sine = 11'd548;
      8'd47: quarter_sine = 11'd558;
      8'd48: quarter_sine = 11'd569;
      8'd49: quarter_sine = 11'd579;
      8'd50: quarter_sine = 11'd590;
      8'd51: quarter_sine = 11'd600;
      8'd52: quarter_sine = 11'd610;
      8'd53: quarter_sine = 11'd620;
      8'd54: quarter_sine = 11'd630;
      8'd55: quarter_sine = 11'd640;
      8'd56: quarter_sine = 11'd650;
      8'd57: quarter_sine = 11'd659;
      8'd58: quarter_sine = 11'd669;
      8'd59: quarter_sine = 11'd678;
      8'd60: quarter_sine = 11'd688;
      8'd61: quarter_sine = 11'd697;
      8'd62: quarter_sine = 11'd706;
      8'd63: quarter_sine = 11'd715;
      8'd64: quarter_sine = 11'd724;
      8'd65: quarter_sine = 11'd733;
      8'd66: quarter_sine = 11'd742;
      8'd67: quarter_sine = 11'd750;
      8'd68: quarter_sine = 11'd759;
      8'd69: quarter_sine = 11'd767;
      8'd70: quarter_sine = 11'd775;
      8'd71: quarter_sine = 11'd784;
      8'd72: quarter_sine = 11'd792;
      8'd73: quarter_sine = 11'd799;
      8'd74: quarter_sine = 11'd807;
      8'd75: quarter_sine = 11'd815;
      8'd76: quarter_sine = 11'd822;
      8'd77: quarter_sine = 11'd830;
      8'd78: quarter_sine = 11'd837;
      8'd79: quarter_sine = 11'd844;
      8'd80: quarter_sine = 11'd851;
      8'd81: quarter_sine = 11'd858;
      8'd82: quarter_sine = 11'd865;
      8'd83: quarter_sine = 11'd872;
      8'd84: quarter_sine = 11'd878;
      8'd85: quarter_sine = 11'd885;
      8'd86: quarter_sine = 11'd891;
      8'd87: quarter_sine = 11'd897;
      8'd88: quarter_sine = 11'd903;
      8'd89: quarter_sine = 11'd909;
      8'd90: quarter_sine = 11'd915;
      8'd91: quarter_sine = 11'd920;
      8'd92: quarter_sine = 11'd926;
      8'd93: quarter_sine = 11'd931;
      8'd94: quarter_sine = 11'd936;
      8'd95: quarter_sine = 11'd941;
      8'd96: quarter_sine = 11'd946;
      8'd97: quarter_sine = 11'd951;
      8'd98: quarter_sine = 11'd955;
      8'd99: quarter_sine = 11'd960;
      8'd100: quarter_sine = 11'd964;
      8'd101: quarter_sine = 11'd968;
      8'd102: quarter_sine = 11'd972;
      8'd103: quarter_sine = 11'd976;
      8'd104: quarter_sine = 11'd980;
      8'd105: quarter_sine = 11'd983;
      8'd106: quarter_sine = 11'd987;
      8'd107: quarter_sine = 11'd990;
      8'd108: quarter_sine = 11'd993;
      8'd109: quarter_sine = 11'd996;
      8'd110: quarter_sine = 11'd999;
      8'd111: quarter_sine = 11'd1002;
      8'd112: quarter_sine = 11'd1004;
      8'd113: quarter_sine = 11'd1007;
      8'd114: quarter_sine = 11'd1009;
      8'd115: quarter_sine = 11'd1011;
      8'd116: quarter_sine = 11'd1013;
      8'd117: quarter_sine = 11'd1015;
      8'd118: quarter_sine = 11'd1016;
      8'd119: quarter_sine = 11'd1018;
      8'd120: quarter_sine = 11'd1019;
      8'd121: quarter_sine = 11'd1020;
      8'd122: quarter_sine = 11'd1021;
      8'd123: quarter_sine = 11'd1022;
      8'd124: quarter_sine = 11'd1023;
      8'd125: quarter_sine = 11'd1023;
      8'd126: quarter_sine = 11'd1024;
      8'd127: quarter_sine = 11'd1024;
      default: quarter_sine = 11'd1024;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [10:0] rising;
  logic [10:0] falling;

  assign quadrant = step[8:7];
  assign offset = {1'b0, step[6:0]};
  assign rising = quarter_sine(offset);
  assign falling = quarter_sine(8'd128 - offset);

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
