// MAC stream output.
// Decoder words and abort words enter an 8-word FIFO, whose oldest word is
// loaded into the port flops when they are empty or being taken. A packet is
// open from its first word to its last, and an abort word is queued only for
// an open packet, so that every packet that has started ends with mac_last.
module mac_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_enable,

  // decoder words
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_channel,
  input  logic        word_last,
  input  logic [1:0]  word_bytes,

  // aborts from the scheduler
  input  logic        abort_valid,
  input  logic [3:0]  abort_channel,
  input  logic [3:0]  abort_status,
  output logic        abort_ready,

  output logic        packet_event,

  // MAC stream
  output logic [31:0] mac_data,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [3:0]  mac_channel,
  output logic        mac_last,
  output logic [3:0]  mac_status
);

  localparam int DEPTH = 8;

  logic [31:0] fifo_data [DEPTH];
  logic [3:0]  fifo_channel [DEPTH];
  logic        fifo_last [DEPTH];
  logic [3:0]  fifo_status [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;
  logic [3:0]  fill_next;
  logic        fifo_full;
  logic [15:0] packet_open;

  // pushes, decoder words first
  logic        word_push;
  logic        abort_take;
  logic        abort_push;
  logic        push;
  logic        pop;
  logic [31:0] push_data;
  logic [3:0]  push_channel;
  logic        push_last;
  logic [3:0]  push_status;

  assign word_ready = dec_enable & ~fifo_full;
  assign word_push = word_valid & word_ready;
  assign abort_take = abort_valid & ~word_push & (~packet_open[abort_channel] | ~fifo_full);
  assign abort_push = abort_take & packet_open[abort_channel];
  assign abort_ready = abort_take;
  assign push = word_push | abort_push;
  assign pop = (fill != 4'd0) & (~mac_valid | mac_ready);
  assign fill_next = fill + 4'(push) - 4'(pop);

  always_comb begin
    if (word_push) begin
      push_data = word_data;
      push_channel = word_channel;
      push_last = word_last;
      push_status = {2'b00, word_bytes};
    end else begin
      push_data = '0;
      push_channel = abort_channel;
      push_last = 1'b1;
      push_status = abort_status;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= push_data;
      fifo_channel[write_pointer] <= push_channel;
      fifo_last[write_pointer] <= push_last;
      fifo_status[write_pointer] <= push_status;
    end
  end

  // pointers and open packets
  // The full flag is a register of its own, because word_ready goes to the
  // decoder and comes back as the write enable of every FIFO word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      fifo_full <= 1'b0;
      packet_open <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill_next;
      fifo_full <= fill_next == 4'(DEPTH);
      if (word_push) begin
        packet_open[word_channel] <= ~word_last;
      end
      if (abort_take) begin
        packet_open[abort_channel] <= 1'b0;
      end
    end
  end

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_data <= '0;
      mac_channel <= '0;
      mac_last <= 1'b0;
      mac_status <= '0;
      packet_event <= 1'b0;
    end else begin
      packet_event <= mac_valid & mac_ready & mac_last & (mac_status[3:2] == 2'b00);
      if (pop) begin
        mac_valid <= 1'b1;
        mac_data <= fifo_data[read_pointer];
        mac_channel <= fifo_channel[read_pointer];
        mac_last <= fifo_last[read_pointer];
        mac_status <= fifo_status[read_pointer];
      end else if (mac_ready) begin
        mac_valid <= 1'b0;
      end
    end
  end

endmodule
