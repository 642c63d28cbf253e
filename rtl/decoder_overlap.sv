// Overlap soft values of the channel in trellis order, one 3-bit value per
// position, as a 320-bit register that is loaded and saved as five context
// words. During a data run every consumed value shifts in at the tail, the
// last of the overlap positions of the rate, so after the run the register
// holds the newest L steps' values ending there. The kept values of the
// previous symbol start at position 0 and shift out as they are consumed.
module decoder_overlap
  import caloocan_rx_pkg::*;
(
  input  logic         clk,

  // word access
  input  logic         load,
  input  logic [63:0]  load_data,
  input  logic         rotate,
  output logic [127:0] words,

  // consumption, one or two values a step
  input  logic         consume,
  input  logic         consume_two,
  input  logic [2:0]   first_value,
  input  logic [2:0]   second_value,
  input  logic [1:0]   rate,
  output logic [35:0]  first_block
);

  // last overlap position per rate: L steps of 2, 3/2, 4/3 and 6/5 values
  localparam int TAIL_HALF = 2 * OVERLAP_HALF - 1;
  localparam int TAIL_TWO_THIRDS = 3 * OVERLAP_TWO_THIRDS / 2 - 1;
  localparam int TAIL_THREE_QUARTERS = 4 * OVERLAP_THREE_QUARTERS / 3 - 1;
  localparam int TAIL_FIVE_SIXTHS = 6 * OVERLAP_FIVE_SIXTHS / 5 - 1;

  logic [319:0] values;
  logic [319:0] shifted;

  // shift and tail insert
  always_comb begin
    if (consume_two) begin
      shifted = {6'd0, values[319:6]};
    end else begin
      shifted = {3'd0, values[319:3]};
    end

    case (rate)
      2'd0: begin
        if (consume_two) begin
          shifted[3*(TAIL_HALF-1) +: 3] = first_value;
          shifted[3*TAIL_HALF +: 3] = second_value;
        end else begin
          shifted[3*TAIL_HALF +: 3] = first_value;
        end
      end
      2'd1: begin
        if (consume_two) begin
          shifted[3*(TAIL_TWO_THIRDS-1) +: 3] = first_value;
          shifted[3*TAIL_TWO_THIRDS +: 3] = second_value;
        end else begin
          shifted[3*TAIL_TWO_THIRDS +: 3] = first_value;
        end
      end
      2'd2: begin
        if (consume_two) begin
          shifted[3*(TAIL_THREE_QUARTERS-1) +: 3] = first_value;
          shifted[3*TAIL_THREE_QUARTERS +: 3] = second_value;
        end else begin
          shifted[3*TAIL_THREE_QUARTERS +: 3] = first_value;
        end
      end
      default: begin
        if (consume_two) begin
          shifted[3*(TAIL_FIVE_SIXTHS-1) +: 3] = first_value;
          shifted[3*TAIL_FIVE_SIXTHS +: 3] = second_value;
        end else begin
          shifted[3*TAIL_FIVE_SIXTHS +: 3] = first_value;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      values <= {load_data, values[319:64]};
    end else if (rotate) begin
      values <= {values[63:0], values[319:64]};
    end else if (consume) begin
      values <= shifted;
    end
  end

  assign first_block = values[35:0];
  assign words = values[127:0];

endmodule
