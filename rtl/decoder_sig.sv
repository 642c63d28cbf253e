// SIG field check: CRC, fixed fields, MCS and length, then the number of
// data symbols ceil((16 + 8 length + 6) / N) by a 13-step restoring division.
// Bit 0 of sig_bits is the first bit sent.
module decoder_sig
  import caloocan_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] sig_bits,
  output logic        busy,
  output logic        result_valid,
  output logic        result_ok,
  output logic [2:0]  result_mcs,
  output logic [8:0]  result_length,
  output logic [8:0]  result_symbols
);

  logic [7:0]  crc;
  logic        crc_ok;
  logic        fields_ok;
  logic [3:0]  mcs_field;
  logic [8:0]  length_field;
  logic [3:0]  division_count;
  logic [12:0] quotient;
  logic [7:0]  remainder;
  logic [7:0]  trial;
  logic [6:0]  divisor;

  // CRC over the first 26 bits, x^8 + x^2 + x + 1 from all ones
  always_comb begin
    crc = 8'hFF;
    for (int i = 0; i < 26; i++) begin
      if (sig_bits[i] ^ crc[7]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
  end

  // The four most significant CRC bits are sent inverted, bit 7 first.
  assign crc_ok = sig_bits[29:26] == {~crc[4], ~crc[5], ~crc[6], ~crc[7]};

  assign mcs_field = sig_bits[10:7];
  assign length_field = sig_bits[20:12];
  assign fields_ok = sig_bits[1:0] == 2'd0
                     && !sig_bits[2]
                     && sig_bits[4:3] == 2'd0
                     && !sig_bits[5]
                     && !mcs_field[3]
                     && !sig_bits[11]
                     && length_field != 9'd0
                     && !sig_bits[24];

  // symbol count
  assign trial = {remainder[6:0], quotient[12]} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      division_count <= 4'd0;
      quotient <= 13'd0;
      remainder <= 8'd0;
      divisor <= 7'd0;
      result_ok <= 1'b0;
      result_mcs <= 3'd0;
      result_length <= 9'd0;
    end else if (start) begin
      busy <= 1'b1;
      division_count <= 4'd12;
      quotient <= {1'b0, length_field, 3'd0} + 13'd22;
      remainder <= 8'd0;
      divisor <= mcs_data_bits(mcs_field[2:0]);
      result_ok <= crc_ok && fields_ok;
      result_mcs <= mcs_field[2:0];
      result_length <= length_field;
    end else if (busy) begin
      busy <= division_count != 4'd0;
      division_count <= division_count - 4'd1;
      if (!trial[7]) begin
        remainder <= trial;
        quotient <= {quotient[11:0], 1'b1};
      end else begin
        remainder <= {remainder[6:0], quotient[12]};
        quotient <= {quotient[11:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && division_count == 4'd0;
    end
  end

  assign result_symbols = quotient[8:0] + {8'd0, remainder != 8'd0};

endmodule
