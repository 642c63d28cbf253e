// Traceback over one survivor window, newest step first, one word a cycle.
// Read addresses do not depend on the state, so a read is issued every cycle
// and the state follows the words as they return. Bits of the output steps
// enter a shift register at bit 0, so that after the traceback the oldest
// step is in bit 0 and the output side takes them eight at a time.
module decoder_traceback
  import caloocan_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  steps,
  input  logic [7:0]  output_steps,
  input  logic [5:0]  start_state,
  output logic        busy,

  // survivor window
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  // decoded bits
  input  logic        pop,
  output logic [7:0]  chunk,
  output logic [35:0] first_bits
);

  // longest output, a packet's last symbol of L + N steps
  function automatic int longest_output();
    int longest;
    longest = 0;
    for (int m = 0; m < 8; m++) begin
      if (int'(rate_overlap(mcs_rate(3'(m)))) + int'(mcs_data_bits(3'(m))) > longest) begin
        longest = int'(rate_overlap(mcs_rate(3'(m)))) + int'(mcs_data_bits(3'(m)));
      end
    end
    return longest;
  endfunction

  localparam int BUFFER_BITS = longest_output();

  logic                   issuing;
  logic [2:0]             in_flight;
  logic [7:0]             data_step;
  logic [7:0]             kept_from;
  logic [5:0]             state;
  logic [BUFFER_BITS-1:0] buffer;
  logic                   data_valid;

  assign read_request = issuing;
  assign data_valid = in_flight[2];

  // read addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      read_address <= 8'd0;
      in_flight <= 3'd0;
    end else begin
      in_flight <= {in_flight[1:0], read_request};
      if (start) begin
        issuing <= 1'b1;
        read_address <= steps - 8'd1;
      end else if (issuing) begin
        issuing <= read_address != 8'd0;
        read_address <= read_address - 8'd1;
      end
    end
  end

  // state recursion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      data_step <= 8'd0;
      kept_from <= 8'd0;
      state <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      data_step <= steps - 8'd1;
      kept_from <= output_steps;
      state <= start_state;
    end else if (data_valid) begin
      busy <= data_step != 8'd0;
      data_step <= data_step - 8'd1;
      state <= {state[4:0], read_data[state]};
    end
  end

  // decoded bits, oldest in bit 0
  always_ff @(posedge clk) begin
    if (data_valid && data_step < kept_from) begin
      buffer <= {buffer[BUFFER_BITS-2:0], state[5]};
    end else if (pop) begin
      buffer <= {8'd0, buffer[BUFFER_BITS-1:8]};
    end
  end

  assign chunk = buffer[7:0];
  assign first_bits = buffer[35:0];

endmodule
