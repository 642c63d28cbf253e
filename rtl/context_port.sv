// Context SRAM port shared by the decoder and the demodulator.
// A client holds its request until grant, which is given only in a cycle in
// which the client's region is clocked, the decoder first. The access is
// registered on its way to the SRAM, and read data comes back registered on
// the shared bus with the client's read_valid, four cycles after grant.
module context_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        demod_enable,
  input  logic        dec_enable,

  // demodulator
  input  logic        demod_request,
  input  logic        demod_write,
  input  logic [7:0]  demod_address,
  input  logic [63:0] demod_write_data,
  output logic        demod_grant,
  output logic        demod_read_valid,

  // decoder
  input  logic        decoder_request,
  input  logic        decoder_write,
  input  logic [7:0]  decoder_address,
  input  logic [63:0] decoder_write_data,
  output logic        decoder_grant,
  output logic        decoder_read_valid,

  output logic [63:0] read_data,

  // SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data
);

  // read in flight: SRAM cycle, read data flop, output stage
  logic [2:0] read_pending;
  logic [2:0] read_by_decoder;

  logic grant_read;

  assign decoder_grant = decoder_request & dec_enable;
  assign demod_grant = demod_request & demod_enable & ~decoder_grant;
  assign grant_read = decoder_grant ? ~decoder_write : (demod_grant & ~demod_write);

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= decoder_grant | demod_grant;
      sram_write <= decoder_grant ? decoder_write : demod_write;
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_grant) begin
      sram_address <= decoder_address;
      sram_write_data <= decoder_write_data;
    end else if (demod_grant) begin
      sram_address <= demod_address;
      sram_write_data <= demod_write_data;
    end
  end

  // read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_by_decoder <= '0;
      decoder_read_valid <= 1'b0;
      demod_read_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], grant_read};
      read_by_decoder <= {read_by_decoder[1:0], decoder_grant};
      decoder_read_valid <= read_pending[2] & read_by_decoder[2];
      demod_read_valid <= read_pending[2] & ~read_by_decoder[2];
      assert (!(decoder_read_valid & ~dec_enable)) else $error("decoder not clocked for its context read");
      assert (!(demod_read_valid & ~demod_enable)) else $error("demodulator not clocked for its context read");
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (read_pending[2]) begin
      read_data <= sram_read_data;
    end
  end

endmodule
