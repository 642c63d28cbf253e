// Coefficient store port.
// The channelizer's reads drive the store in the cycle they are made. A
// register access passes two register stages on its way from the register
// block, takes the store in a cycle without a channelizer read, always in the
// idle bank, and returns done with its read data.
module coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_enable,

  // channelizer
  input  logic        chan_read,
  input  logic [7:0]  chan_address,
  output logic [15:0] chan_read_data,
  input  logic        active_bank,

  // register block
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  tap,
  input  logic [15:0] write_data,
  output logic        done,
  output logic [15:0] read_data,

  // SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [15:0] sram_write_data,
  input  logic [15:0] sram_read_data
);

  logic        busy;
  logic        first_valid;
  logic        first_write;
  logic [6:0]  first_tap;
  logic [15:0] first_data;
  logic        second_valid;
  logic        second_write;
  logic [6:0]  second_tap;
  logic [15:0] second_data;
  logic        chan_go;
  logic        access_go;
  logic [1:0]  read_pending;

  assign chan_go = chan_read & chan_enable;
  assign access_go = second_valid & ~chan_go;

  // store
  assign sram_enable = chan_go | access_go;
  assign sram_write = access_go & second_write;
  assign sram_address = chan_go ? chan_address : {~active_bank, second_tap};
  assign sram_write_data = second_data;
  assign chan_read_data = sram_read_data;

  // two stages towards the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      read_pending <= '0;
      done <= 1'b0;
    end else begin
      first_valid <= request & ~busy;
      if (request & ~busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (first_valid) begin
        second_valid <= 1'b1;
      end else if (access_go) begin
        second_valid <= 1'b0;
      end

      read_pending <= {read_pending[0], access_go & ~second_write};
      done <= (access_go & second_write) | read_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    if (request & ~busy) begin
      first_write <= write;
      first_tap <= tap;
      first_data <= write_data;
    end
    if (first_valid) begin
      second_write <= first_write;
      second_tap <= first_tap;
      second_data <= first_data;
    end
    if (read_pending[1]) begin
      read_data <= sram_read_data;
    end
  end

endmodule
