// Sample FIFO from clk_adc into the channelizer region.
// Samples are written into an 8-entry flop array on clk_adc and read by the
// channelizer through the synchronized Gray write pointer. A reset of the
// clk_adc side alone raises a clear request on the ungated clk_core branch,
// which the read side serves on an edge where its region is clocked. The
// request also holds the write side off until both pointers agree again.
module sample_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_core_rst_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        chan_clk,
  input  logic        chan_enable,

  output logic        fifo_valid,
  output logic [23:0] fifo_data,
  input  logic        fifo_pop,
  output logic        fifo_gap,
  output logic        adc_reset_event,
  output logic        overflow_event
);

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    binary_to_gray = value ^ (value >> 1);
  endfunction

  // capture register, cleared by rst_adc_n only
  logic [23:0] capture_data;
  logic        capture_valid;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= adc_valid;
      capture_data <= adc_data;
    end
  end

  // The write pointer is cleared by either reset.
  logic write_rst_n;

  assign write_rst_n = adc_rst_n & adc_core_rst_n;

  // clear request seen on clk_adc
  logic clear_request;
  logic clear_seen;
  logic clear_seen_delayed;
  logic write_blocked;

  sync_bit u_clear_sync (
    .clk(adc_clk),
    .rst_n(adc_core_rst_n),
    .data_in(clear_request),
    .data_out(clear_seen)
  );

  // Writes resume one cycle after the request is seen to fall, because the
  // read pointer that was cleared on the same edge may still be settling in
  // its own synchronizer.
  always_ff @(posedge adc_clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      clear_seen_delayed <= 1'b0;
    end else begin
      clear_seen_delayed <= clear_seen;
    end
  end

  assign write_blocked = clear_seen | clear_seen_delayed;

  // read pointer seen on clk_adc
  logic [3:0] read_gray;
  logic [3:0] read_gray_adc;

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk(adc_clk),
      .rst_n(write_rst_n),
      .data_in(read_gray[i]),
      .data_out(read_gray_adc[i])
    );
  end

  // write side
  logic [23:0] storage [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic        full;
  logic        accept;

  assign full = write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]};
  assign accept = capture_valid && !full && !write_blocked;

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (accept) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (accept) begin
      storage[write_binary[2:0]] <= capture_data;
    end
  end

  // The toggle is cleared by rst_core_n alone, so that a reset of the clk_adc
  // side does not look like a dropped sample.
  logic overflow_toggle;

  always_ff @(posedge adc_clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (capture_valid && full && !write_blocked) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // clk_adc reset and overflow seen on clk_core
  logic adc_running;
  logic adc_running_before;
  logic overflow_seen;
  logic overflow_seen_before;

  sync_bit u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(adc_rst_n),
    .data_out(adc_running)
  );

  sync_bit u_overflow_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(overflow_toggle),
    .data_out(overflow_seen)
  );

  // clear request, held until the channelizer region takes it
  logic clear_taken;

  assign clear_taken = clear_request && chan_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_running_before <= 1'b0;
      overflow_seen_before <= 1'b0;
      clear_request <= 1'b0;
      adc_reset_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      adc_running_before <= adc_running;
      overflow_seen_before <= overflow_seen;
      overflow_event <= overflow_seen != overflow_seen_before;
      adc_reset_event <= clear_taken;
      if (adc_running_before && !adc_running) begin
        clear_request <= 1'b1;
      end else if (clear_taken) begin
        clear_request <= 1'b0;
      end
    end
  end

  // write pointer seen on chan_clk
  logic [3:0] write_gray_chan;

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk(chan_clk),
      .rst_n(core_rst_n),
      .data_in(write_gray[i]),
      .data_out(write_gray_chan[i])
    );
  end

  // read side
  logic [3:0] read_binary;
  logic [1:0] settle;

  always_ff @(posedge chan_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      settle <= 2'd0;
      fifo_gap <= 1'b0;
    end else begin
      fifo_gap <= clear_request;
      settle <= {settle[0], 1'b0};
      if (clear_request) begin
        read_binary <= 4'd0;
        read_gray <= 4'd0;
        settle <= 2'b11;
      end else if (fifo_pop && fifo_valid) begin
        read_binary <= read_binary + 4'd1;
        read_gray <= binary_to_gray(read_binary + 4'd1);
      end
    end
  end

  // Reads wait while a clear is pending and for two cycles after it, until
  // the write pointer synchronizer holds the cleared value.
  assign fifo_valid = read_gray != write_gray_chan && !clear_request && settle == 2'b00;
  assign fifo_data = storage[read_binary[2:0]];

endmodule
