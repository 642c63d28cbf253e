// Soft values of one symbol, written by the demodulator and read by the decoder.
// Writes go to the write bank, up to six a cycle at their coded-bit positions.
// On swap the read bank takes a copy of the write bank. The write bank keeps
// its old values, which does as well as an exchange because every symbol writes
// each position that the decoder reads from it.
module soft_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         swap,
  input  logic [5:0]   write,
  input  logic [47:0]  index,
  input  logic [17:0]  value,
  output logic [431:0] read_data
);

  localparam int VALUES = 144;
  localparam int PORTS = 6;

  logic [2:0] write_bank [VALUES];

  // Positions are decoded as 18 rows of 8 so that each port needs only two
  // small decoders.
  logic [17:0] row_hit [PORTS];
  logic [7:0]  column_hit [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_comb begin
      row_hit[p] = '0;
      column_hit[p] = '0;
      if (write[p]) begin
        row_hit[p][index[8*p+3 +: 5]] = 1'b1;
        column_hit[p][index[8*p +: 3]] = 1'b1;
      end
    end
  end

  // write bank
  logic write_clock;

  bank_clock_gate u_cg_write (
    .clk(clk),
    .enable(|write),
    .test_mode(test_mode),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    for (int i = 0; i < VALUES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (row_hit[p][i / 8] && column_hit[p][i % 8]) begin
          write_bank[i] <= value[3*p +: 3];
        end
      end
    end
  end

  // read bank
  logic read_clock;

  bank_clock_gate u_cg_read (
    .clk(clk),
    .enable(swap),
    .test_mode(test_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (swap) begin
      for (int i = 0; i < VALUES; i++) begin
        read_data[3*i +: 3] <= write_bank[i];
      end
    end
  end

endmodule
