// Coded-bit positions of the bits of one data subcarrier
module demod_deinterleaver (
  input  logic [1:0]  modulation,
  input  logic [2:0]  column,
  input  logic [1:0]  row,
  output logic [47:0] index
);

  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;

  logic [2:0] bits_per_subcarrier;
  logic [1:0] column_mod_three;
  logic [4:0] row_base;

  always_comb begin
    case (modulation)
      MOD_BPSK: bits_per_subcarrier = 3'd1;
      MOD_QPSK: bits_per_subcarrier = 3'd2;
      MOD_QAM16: bits_per_subcarrier = 3'd4;
      default: bits_per_subcarrier = 3'd6;
    endcase
  end

  // Subcarrier d = 3 column + row carries bit p at coded-bit position
  // 8 (row NBPSC + p') + column, where p' is p turned by column within its
  // group of s bits. This is the interleaver's inverse without a division.
  assign column_mod_three = 2'(column % 3'd3);
  assign row_base = 5'(row) * 5'(bits_per_subcarrier);

  for (genvar p = 0; p < 6; p++) begin : g_bit
    logic [2:0] turned;
    logic [1:0] in_group;

    // bit turned within its group of s bits
    always_comb begin
      in_group = 2'((3'(p % 3) + 3'(column_mod_three)) % 3'd3);
      case (modulation)
        MOD_BPSK, MOD_QPSK: turned = 3'(p);
        MOD_QAM16: turned = {2'(p >> 1), 1'(p) ^ column[0]};
        default: turned = 3'(3 * (p / 3)) + 3'(in_group);
      endcase
    end

    assign index[8*p +: 8] = {row_base + 5'(turned), column};
  end

endmodule
