// Overlap soft values of the channel in trellis order, one 3-bit value per
// position, as a 320-bit register that is loaded and saved as five context
// words. During a data run every consumed value shifts in at the tail, the
// last of the L overlap positions of the rate, so after the run the register
// holds the newest L steps' values ending there. The kept values of the
// previous symbol are read at the head (position 0, 24 or 48) and shift out.
module decoder_overlap (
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
  input  logic [1:0]   head,
  output logic [5:0]   head_values,
  output logic [35:0]  first_block
);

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
          shifted[3*70 +: 3] = first_value;
          shifted[3*71 +: 3] = second_value;
        end else begin
          shifted[3*71 +: 3] = first_value;
        end
      end
      2'd1: begin
        if (consume_two) begin
          shifted[3*79 +: 3] = first_value;
          shifted[3*80 +: 3] = second_value;
        end else begin
          shifted[3*80 +: 3] = first_value;
        end
      end
      2'd2: begin
        if (consume_two) begin
          shifted[3*94 +: 3] = first_value;
          shifted[3*95 +: 3] = second_value;
        end else begin
          shifted[3*95 +: 3] = first_value;
        end
      end
      default: begin
        if (consume_two) begin
          shifted[3*100 +: 3] = first_value;
          shifted[3*101 +: 3] = second_value;
        end else begin
          shifted[3*101 +: 3] = first_value;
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

  // read positions
  always_comb begin
    case (head)
      2'd1: head_values = values[3*24 +: 6];
      2'd2: head_values = values[3*48 +: 6];
      default: head_values = values[5:0];
    endcase
  end

  assign first_block = values[35:0];
  assign words = values[127:0];

endmodule
