// Shared constants of the receive bank
package caloocan_rx_pkg;

  localparam int NUM_CHANNELS = 16;
  localparam int SOFT_BITS = 3;
  localparam int SOFT_VALUES = 144;

  // symbol tags from the ring writer
  localparam logic [3:0] TAG_LTF_A = 4'd0;
  localparam logic [3:0] TAG_LTF_B = 4'd1;
  localparam logic [3:0] TAG_SIG_FIRST = 4'd2;
  localparam logic [3:0] TAG_SIG_LAST = 4'd7;
  localparam logic [3:0] TAG_DATA_FIRST = 4'd8;
  localparam logic [3:0] TAG_DATA = 4'd9;

  // symbol grid
  localparam int GRID_OFFSET = 80;
  localparam int SYMBOL_FRAMES = 40;
  localparam int GUARD_SKIP = 6;
  localparam int SYNC_DROP_DELAY = 5;

  // context words of a channel
  localparam logic [3:0] CTX_METRICS = 4'd0;
  localparam logic [3:0] CTX_OVERLAP = 4'd8;
  localparam logic [3:0] CTX_DEMOD = 4'd13;
  localparam logic [3:0] CTX_OUTPUT = 4'd14;

  // MAC status codes

  localparam logic [3:0] STATUS_TX_ABORT = 4'b0100;
  localparam logic [3:0] STATUS_OVERRUN = 4'b0101;
  localparam logic [3:0] STATUS_RESET_ABORT = 4'b0110;

  // overlap per rate: 1/2, 2/3, 3/4, 5/6
  localparam logic [7:0] OVERLAP_HALF = 8'd53;
  localparam logic [7:0] OVERLAP_TWO_THIRDS = 8'd70;
  localparam logic [7:0] OVERLAP_THREE_QUARTERS = 8'd78;
  localparam logic [7:0] OVERLAP_FIVE_SIXTHS = 8'd85;

  // rate of an MCS: 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6
  function automatic logic [1:0] mcs_rate(input logic [2:0] mcs);
    case (mcs)
      3'd0: mcs_rate = 2'd0;
      3'd1: mcs_rate = 2'd0;
      3'd2: mcs_rate = 2'd2;
      3'd3: mcs_rate = 2'd0;
      3'd4: mcs_rate = 2'd2;
      3'd5: mcs_rate = 2'd1;
      3'd6: mcs_rate = 2'd2;
      default: mcs_rate = 2'd3;
    endcase
  endfunction

  // coded bits per subcarrier of an MCS
  function automatic logic [2:0] mcs_bits_per_subcarrier(input logic [2:0] mcs);
    case (mcs)
      3'd0: mcs_bits_per_subcarrier = 3'd1;
      3'd1: mcs_bits_per_subcarrier = 3'd2;
      3'd2: mcs_bits_per_subcarrier = 3'd2;
      3'd3: mcs_bits_per_subcarrier = 3'd4;
      3'd4: mcs_bits_per_subcarrier = 3'd4;
      default: mcs_bits_per_subcarrier = 3'd6;
    endcase
  endfunction

  // data bits per symbol of an MCS
  function automatic logic [6:0] mcs_data_bits(input logic [2:0] mcs);
    case (mcs)
      3'd0: mcs_data_bits = 7'd12;
      3'd1: mcs_data_bits = 7'd24;
      3'd2: mcs_data_bits = 7'd36;
      3'd3: mcs_data_bits = 7'd48;
      3'd4: mcs_data_bits = 7'd72;
      3'd5: mcs_data_bits = 7'd96;
      3'd6: mcs_data_bits = 7'd108;
      default: mcs_data_bits = 7'd120;
    endcase
  endfunction

  function automatic logic [7:0] rate_overlap(input logic [1:0] rate);
    case (rate)
      2'd0: rate_overlap = OVERLAP_HALF;
      2'd1: rate_overlap = OVERLAP_TWO_THIRDS;
      2'd2: rate_overlap = OVERLAP_THREE_QUARTERS;
      default: rate_overlap = OVERLAP_FIVE_SIXTHS;
    endcase
  endfunction

endpackage
