// Caloocan-RX: sixteen-channel 802.11ah 1 MHz receive bank.
// Samples from one 16 MHz channel are split into sixteen 1 MHz channels, each
// channel's symbols are queued in the sample rings, and one time-shared
// demodulator and Viterbi decoder turn them into bytes on the MAC stream.
module caloocan_rx #(
  parameter int NUM_ACS = 64
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_adc_n,

  // samples
  input  logic [23:0] adc_data,
  input  logic        adc_valid,

  // MAC stream
  output logic [31:0] mac_data,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [3:0]  mac_channel,
  output logic        mac_last,
  output logic [3:0]  mac_status,
  input  logic        mac_tx_active,

  // AXI4-Lite
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  // test
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic adc_rst_n;
  logic adc_core_rst_n;
  logic cfg_core_rst_n;

  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // The AXI slave and the register path behind the bridge take resets that
  // assert on clock edges too. The flops that cross the bridge have no reset,
  // and a reset arriving between edges would let part of them load.
  reset_sync_clocked u_rst_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  reset_sync u_rst_adc (
    .clk(clk_adc),
    .rst_in_n(rst_adc_n),
    .test_mode(test_mode),
    .rst_out_n(adc_rst_n)
  );

  logic regs_rst_n;

  reset_sync_clocked u_rst_regs (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(regs_rst_n)
  );

  // rst_core_n seen on the clk_adc and clk_cfg sides
  reset_sync u_rst_core_adc (
    .clk(clk_adc),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(adc_core_rst_n)
  );

  reset_sync_clocked u_rst_core_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_core_rst_n)
  );

  // regional clock gates
  logic chan_enable_request;
  logic sync_enable_request;
  logic demod_enable_request;
  logic dec_enable_request;
  logic chan_enable;
  logic sync_enable;
  logic demod_enable;
  logic dec_enable;
  logic chan_clk;
  logic sync_clk;
  logic demod_clk;
  logic dec_clk;

  region_clock_gate #(.RESET_ENABLE(1'b1)) u_cg_chan (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_request(chan_enable_request),
    .test_mode(test_mode),
    .enable(chan_enable),
    .gated_clk(chan_clk)
  );

  region_clock_gate #(.RESET_ENABLE(1'b1)) u_cg_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_request(sync_enable_request),
    .test_mode(test_mode),
    .enable(sync_enable),
    .gated_clk(sync_clk)
  );

  region_clock_gate u_cg_demod (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_request(demod_enable_request),
    .test_mode(test_mode),
    .enable(demod_enable),
    .gated_clk(demod_clk)
  );

  region_clock_gate u_cg_dec (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_request(dec_enable_request),
    .test_mode(test_mode),
    .enable(dec_enable),
    .gated_clk(dec_clk)
  );

  // sample FIFO
  logic        fifo_valid;
  logic [23:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_gap;
  logic        adc_reset_event;
  logic        overflow_event;

  sample_fifo u_sample_fifo (
    .adc_clk(clk_adc),
    .adc_rst_n(adc_rst_n),
    .adc_core_rst_n(adc_core_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .core_clk(clk_core),
    .core_rst_n(core_rst_n),
    .chan_clk(chan_clk),
    .chan_enable(chan_enable),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .fifo_gap(fifo_gap),
    .adc_reset_event(adc_reset_event),
    .overflow_event(overflow_event)
  );

  // channelizer
  logic        tx_active;
  logic        flush_done;
  logic        bank_select;
  logic        active_bank;
  logic        coef_read;
  logic [7:0]  coef_read_address;
  logic [15:0] coef_read_data;
  logic        delay_enable;
  logic        delay_write;
  logic [5:0]  delay_address;
  logic [63:0] delay_write_data;
  logic [63:0] delay_read_data;
  logic        chan_out_valid;
  logic [3:0]  chan_out_channel;
  logic [31:0] chan_out_sample;
  logic [15:0] chan_out_frame;
  logic        chan_out_frame_ok;
  logic        chan_restart;

  channelizer u_channelizer (
    .clk(chan_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .fifo_gap(fifo_gap),
    .tx_active(tx_active),
    .flush_done(flush_done),
    .bank_select(bank_select),
    .active_bank(active_bank),
    .coef_read(coef_read),
    .coef_read_address(coef_read_address),
    .coef_read_data(coef_read_data),
    .delay_enable(delay_enable),
    .delay_write(delay_write),
    .delay_address(delay_address),
    .delay_write_data(delay_write_data),
    .delay_read_data(delay_read_data),
    .out_valid(chan_out_valid),
    .out_channel(chan_out_channel),
    .out_sample(chan_out_sample),
    .out_frame(chan_out_frame),
    .out_frame_ok(chan_out_frame_ok),
    .restart(chan_restart)
  );

  sram_sp_64x64 u_delay_line (
    .clk(chan_clk),
    .enable(delay_enable),
    .write(delay_write),
    .address(delay_address),
    .write_data(delay_write_data),
    .read_data(delay_read_data)
  );

  // ring writer and sample rings
  logic [3:0]   ring_a_enable;
  logic [3:0]   ring_a_write;
  logic [31:0]  ring_a_address;
  logic [127:0] ring_a_write_data;
  logic [127:0] ring_a_read_data;
  logic [3:0]   ring_b_enable;
  logic [31:0]  ring_b_address;
  logic [127:0] ring_b_read_data;
  logic         lag_valid;
  logic [3:0]   lag_channel;
  logic [31:0]  lag_current;
  logic [31:0]  lag_past;
  logic [15:0]  search_mask;
  logic [15:0]  channel_busy;
  logic         detect_valid;
  logic [3:0]   detect_channel;
  logic [15:0]  detect_grid;
  logic [255:0] detect_frequency;
  logic         symbol_valid;
  logic [3:0]   symbol_channel;
  logic         symbol_slot;
  logic [3:0]   symbol_tag;
  logic         overrun_valid;
  logic [3:0]   overrun_channel;
  logic [31:0]  slot_kept;
  logic         count_valid;
  logic [3:0]   count_channel;
  logic [8:0]   count_symbols;
  logic         stop_valid;
  logic [3:0]   stop_channel;

  ring_writer u_ring_writer (
    .clk(chan_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(chan_out_valid),
    .in_channel(chan_out_channel),
    .in_sample(chan_out_sample),
    .in_frame(chan_out_frame),
    .in_frame_ok(chan_out_frame_ok),
    .restart(chan_restart),
    .ring_enable(ring_a_enable),
    .ring_write(ring_a_write),
    .ring_address(ring_a_address),
    .ring_write_data(ring_a_write_data),
    .ring_read_data(ring_a_read_data),
    .lag_valid(lag_valid),
    .lag_channel(lag_channel),
    .lag_current(lag_current),
    .lag_past(lag_past),
    .search_mask(search_mask),
    .channel_busy(channel_busy),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_grid(detect_grid),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_slot(symbol_slot),
    .symbol_tag(symbol_tag),
    .overrun_valid(overrun_valid),
    .overrun_channel(overrun_channel),
    .slot_kept(slot_kept),
    .count_valid(count_valid),
    .count_channel(count_channel),
    .count_symbols(count_symbols),
    .stop_valid(stop_valid),
    .stop_channel(stop_channel)
  );

  sram_dp_256x32 u_ring0 (
    .clk(chan_clk),
    .a_enable(ring_a_enable[0]),
    .a_write(ring_a_write[0]),
    .a_address(ring_a_address[7:0]),
    .a_write_data(ring_a_write_data[31:0]),
    .a_read_data(ring_a_read_data[31:0]),
    .b_clk(demod_clk),
    .b_enable(ring_b_enable[0]),
    .b_address(ring_b_address[7:0]),
    .b_read_data(ring_b_read_data[31:0])
  );

  sram_dp_256x32 u_ring1 (
    .clk(chan_clk),
    .a_enable(ring_a_enable[1]),
    .a_write(ring_a_write[1]),
    .a_address(ring_a_address[15:8]),
    .a_write_data(ring_a_write_data[63:32]),
    .a_read_data(ring_a_read_data[63:32]),
    .b_clk(demod_clk),
    .b_enable(ring_b_enable[1]),
    .b_address(ring_b_address[15:8]),
    .b_read_data(ring_b_read_data[63:32])
  );

  sram_dp_256x32 u_ring2 (
    .clk(chan_clk),
    .a_enable(ring_a_enable[2]),
    .a_write(ring_a_write[2]),
    .a_address(ring_a_address[23:16]),
    .a_write_data(ring_a_write_data[95:64]),
    .a_read_data(ring_a_read_data[95:64]),
    .b_clk(demod_clk),
    .b_enable(ring_b_enable[2]),
    .b_address(ring_b_address[23:16]),
    .b_read_data(ring_b_read_data[95:64])
  );

  sram_dp_256x32 u_ring3 (
    .clk(chan_clk),
    .a_enable(ring_a_enable[3]),
    .a_write(ring_a_write[3]),
    .a_address(ring_a_address[31:24]),
    .a_write_data(ring_a_write_data[127:96]),
    .a_read_data(ring_a_read_data[127:96]),
    .b_clk(demod_clk),
    .b_enable(ring_b_enable[3]),
    .b_address(ring_b_address[31:24]),
    .b_read_data(ring_b_read_data[127:96])
  );

  // sync
  logic        rx_enable;
  logic [15:0] channel_enable;
  logic [4:0]  detect_threshold;
  logic [15:0] detect_floor;

  sync_detector u_sync (
    .clk(sync_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lag_valid(lag_valid),
    .lag_channel(lag_channel),
    .lag_current(lag_current),
    .lag_past(lag_past),
    .frame(chan_out_frame),
    .restart(chan_restart),
    .search_mask(search_mask),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .threshold(detect_threshold),
    .floor(detect_floor),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_grid(detect_grid),
    .detect_frequency(detect_frequency)
  );

  // scheduler
  logic        demod_start;
  logic [3:0]  demod_channel;
  logic        demod_slot;
  logic [3:0]  demod_tag;
  logic [2:0]  demod_mcs;
  logic        demod_done;
  logic        decoder_start;
  logic [3:0]  decoder_channel;
  logic [3:0]  decoder_tag;
  logic [2:0]  decoder_mcs;
  logic        decoder_last;
  logic        decoder_done;
  logic        sig_valid;
  logic        sig_ok;
  logic [2:0]  sig_mcs;
  logic [8:0]  sig_symbols;
  logic        soft_swap;
  logic        abort_valid;
  logic [3:0]  abort_channel;
  logic [3:0]  abort_status;
  logic        abort_ready;
  logic [15:0] slot_max;
  logic        slot_max_clear;
  logic        sig_error_event;
  logic        abort_event;
  logic        overrun_event;

  scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .mac_tx_active(mac_tx_active),
    .tx_active(tx_active),
    .flush_done(flush_done),
    .adc_reset_event(adc_reset_event),
    .restart(chan_restart),
    .chan_enable_request(chan_enable_request),
    .sync_enable_request(sync_enable_request),
    .demod_enable_request(demod_enable_request),
    .dec_enable_request(dec_enable_request),
    .chan_enable(chan_enable),
    .sync_enable(sync_enable),
    .demod_enable(demod_enable),
    .dec_enable(dec_enable),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_slot(symbol_slot),
    .symbol_tag(symbol_tag),
    .overrun_valid(overrun_valid),
    .overrun_channel(overrun_channel),
    .slot_kept(slot_kept),
    .channel_busy(channel_busy),
    .count_valid(count_valid),
    .count_channel(count_channel),
    .count_symbols(count_symbols),
    .stop_valid(stop_valid),
    .stop_channel(stop_channel),
    .demod_start(demod_start),
    .demod_channel(demod_channel),
    .demod_slot(demod_slot),
    .demod_tag(demod_tag),
    .demod_mcs(demod_mcs),
    .demod_done(demod_done),
    .soft_swap(soft_swap),
    .decoder_start(decoder_start),
    .decoder_channel(decoder_channel),
    .decoder_tag(decoder_tag),
    .decoder_mcs(decoder_mcs),
    .decoder_last(decoder_last),
    .decoder_done(decoder_done),
    .sig_valid(sig_valid),
    .sig_ok(sig_ok),
    .sig_mcs(sig_mcs),
    .sig_symbols(sig_symbols),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .abort_status(abort_status),
    .abort_ready(abort_ready),
    .slot_max(slot_max),
    .slot_max_clear(slot_max_clear),
    .sig_error_event(sig_error_event),
    .abort_event(abort_event),
    .overrun_event(overrun_event)
  );

  // context port
  logic        demod_ctx_request;
  logic        demod_ctx_write;
  logic [7:0]  demod_ctx_address;
  logic [63:0] demod_ctx_write_data;
  logic        demod_ctx_grant;
  logic        demod_ctx_read_valid;
  logic        decoder_ctx_request;
  logic        decoder_ctx_write;
  logic [7:0]  decoder_ctx_address;
  logic [63:0] decoder_ctx_write_data;
  logic        decoder_ctx_grant;
  logic        decoder_ctx_read_valid;
  logic [63:0] ctx_read_data;
  logic        ctx_enable;
  logic        ctx_write;
  logic [7:0]  ctx_address;
  logic [63:0] ctx_write_data;
  logic [63:0] ctx_macro_read_data;

  context_port u_context_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .demod_enable(demod_enable),
    .dec_enable(dec_enable),
    .demod_request(demod_ctx_request),
    .demod_write(demod_ctx_write),
    .demod_address(demod_ctx_address),
    .demod_write_data(demod_ctx_write_data),
    .demod_grant(demod_ctx_grant),
    .demod_read_valid(demod_ctx_read_valid),
    .decoder_request(decoder_ctx_request),
    .decoder_write(decoder_ctx_write),
    .decoder_address(decoder_ctx_address),
    .decoder_write_data(decoder_ctx_write_data),
    .decoder_grant(decoder_ctx_grant),
    .decoder_read_valid(decoder_ctx_read_valid),
    .read_data(ctx_read_data),
    .sram_enable(ctx_enable),
    .sram_write(ctx_write),
    .sram_address(ctx_address),
    .sram_write_data(ctx_write_data),
    .sram_read_data(ctx_macro_read_data)
  );

  sram_sp_256x64 u_contexts (
    .clk(clk_core),
    .enable(ctx_enable),
    .write(ctx_write),
    .address(ctx_address),
    .write_data(ctx_write_data),
    .read_data(ctx_macro_read_data)
  );

  // demodulator and soft buffer
  logic        est_enable;
  logic        est_write;
  logic [7:0]  est_address;
  logic [63:0] est_write_data;
  logic [63:0] est_read_data;
  logic [5:0]  soft_write;
  logic [47:0] soft_index;
  logic [17:0] soft_value;
  logic [431:0] soft_data;

  demodulator u_demod (
    .clk(demod_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(demod_start),
    .channel(demod_channel),
    .slot(demod_slot),
    .tag(demod_tag),
    .mcs(demod_mcs),
    .done(demod_done),
    .detect_frequency(detect_frequency),
    .ring_enable(ring_b_enable),
    .ring_address(ring_b_address),
    .ring_read_data(ring_b_read_data),
    .est_enable(est_enable),
    .est_write(est_write),
    .est_address(est_address),
    .est_write_data(est_write_data),
    .est_read_data(est_read_data),
    .ctx_request(demod_ctx_request),
    .ctx_write(demod_ctx_write),
    .ctx_address(demod_ctx_address),
    .ctx_write_data(demod_ctx_write_data),
    .ctx_grant(demod_ctx_grant),
    .ctx_read_valid(demod_ctx_read_valid),
    .ctx_read_data(ctx_read_data),
    .soft_write(soft_write),
    .soft_index(soft_index),
    .soft_value(soft_value)
  );

  sram_sp_256x64 u_estimates (
    .clk(demod_clk),
    .enable(est_enable),
    .write(est_write),
    .address(est_address),
    .write_data(est_write_data),
    .read_data(est_read_data)
  );

  soft_buffer u_soft_buffer (
    .clk(demod_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .swap(soft_swap),
    .write(soft_write),
    .index(soft_index),
    .value(soft_value),
    .read_data(soft_data)
  );

  // decoder and survivor windows
  logic        survivor0_enable;
  logic        survivor0_write;
  logic [7:0]  survivor0_address;
  logic [63:0] survivor0_write_data;
  logic [63:0] survivor0_read_data;
  logic        survivor1_enable;
  logic        survivor1_write;
  logic [7:0]  survivor1_address;
  logic [63:0] survivor1_write_data;
  logic [63:0] survivor1_read_data;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [3:0]  word_channel;
  logic        word_last;
  logic [1:0]  word_bytes;

  decoder #(.NUM_ACS(NUM_ACS)) u_decoder (
    .clk(dec_clk),
    .rst_n(core_rst_n),
    .start(decoder_start),
    .channel(decoder_channel),
    .tag(decoder_tag),
    .mcs(decoder_mcs),
    .last(decoder_last),
    .done(decoder_done),
    .sig_valid(sig_valid),
    .sig_ok(sig_ok),
    .sig_mcs(sig_mcs),
    .sig_symbols(sig_symbols),
    .soft_data(soft_data),
    .survivor0_enable(survivor0_enable),
    .survivor0_write(survivor0_write),
    .survivor0_address(survivor0_address),
    .survivor0_write_data(survivor0_write_data),
    .survivor0_read_data(survivor0_read_data),
    .survivor1_enable(survivor1_enable),
    .survivor1_write(survivor1_write),
    .survivor1_address(survivor1_address),
    .survivor1_write_data(survivor1_write_data),
    .survivor1_read_data(survivor1_read_data),
    .ctx_request(decoder_ctx_request),
    .ctx_write(decoder_ctx_write),
    .ctx_address(decoder_ctx_address),
    .ctx_write_data(decoder_ctx_write_data),
    .ctx_grant(decoder_ctx_grant),
    .ctx_read_valid(decoder_ctx_read_valid),
    .ctx_read_data(ctx_read_data),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_channel(word_channel),
    .word_last(word_last),
    .word_bytes(word_bytes)
  );

  sram_sp_256x64 u_survivor0 (
    .clk(dec_clk),
    .enable(survivor0_enable),
    .write(survivor0_write),
    .address(survivor0_address),
    .write_data(survivor0_write_data),
    .read_data(survivor0_read_data)
  );

  sram_sp_256x64 u_survivor1 (
    .clk(dec_clk),
    .enable(survivor1_enable),
    .write(survivor1_write),
    .address(survivor1_address),
    .write_data(survivor1_write_data),
    .read_data(survivor1_read_data)
  );

  // MAC output
  logic packet_event;

  mac_output u_mac_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .dec_enable(dec_enable),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_channel(word_channel),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .abort_status(abort_status),
    .abort_ready(abort_ready),
    .packet_event(packet_event),
    .mac_data(mac_data),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_channel(mac_channel),
    .mac_last(mac_last),
    .mac_status(mac_status)
  );

  // AXI slave, bridge and registers
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        response_toggle;
  logic [1:0]  response_code;
  logic [31:0] response_read_data;
  logic        register_request;
  logic        register_write;
  logic [11:0] register_address;
  logic [31:0] register_write_data;
  logic        register_done;
  logic        register_drop;
  logic [1:0]  register_code;
  logic [31:0] register_read_data;

  // rst_cfg_n seen on clk_core, so that the bridge drops a cut access
  logic core_cfg_rst_n;

  sync_bit u_rst_cfg_core (
    .clk(clk_core),
    .rst_n(regs_rst_n),
    .data_in(rst_cfg_n),
    .data_out(core_cfg_rst_n)
  );

  axi_slave u_axi_slave (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .core_rst_n(cfg_core_rst_n),
    .awaddr(cfg_awaddr),
    .awvalid(cfg_awvalid),
    .awready(cfg_awready),
    .wdata(cfg_wdata),
    .wstrb(cfg_wstrb),
    .wvalid(cfg_wvalid),
    .wready(cfg_wready),
    .bresp(cfg_bresp),
    .bvalid(cfg_bvalid),
    .bready(cfg_bready),
    .araddr(cfg_araddr),
    .arvalid(cfg_arvalid),
    .arready(cfg_arready),
    .rdata(cfg_rdata),
    .rresp(cfg_rresp),
    .rvalid(cfg_rvalid),
    .rready(cfg_rready),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .response_toggle(response_toggle),
    .response_code(response_code),
    .response_read_data(response_read_data)
  );

  cfg_bridge u_cfg_bridge (
    .clk(clk_core),
    .rst_n(regs_rst_n),
    .cfg_rst_n(core_cfg_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .response_toggle(response_toggle),
    .response_code(response_code),
    .response_read_data(response_read_data),
    .register_request(register_request),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_done(register_done),
    .register_drop(register_drop),
    .register_code(register_code),
    .register_read_data(register_read_data)
  );

  logic        coef_request;
  logic        coef_write;
  logic [6:0]  coef_tap;
  logic [15:0] coef_write_data;
  logic        coef_done;
  logic [15:0] coef_read_back;
  logic        coef_enable;
  logic        coef_macro_write;
  logic [7:0]  coef_address;
  logic [15:0] coef_macro_write_data;
  logic [15:0] coef_macro_read_data;

  core_regs u_core_regs (
    .clk(clk_core),
    .rst_n(regs_rst_n),
    .request(register_request),
    .write(register_write),
    .address(register_address),
    .write_data(register_write_data),
    .done(register_done),
    .drop(register_drop),
    .code(register_code),
    .read_data(register_read_data),
    .rx_enable(rx_enable),
    .bank_select(bank_select),
    .active_bank(active_bank),
    .detect_threshold(detect_threshold),
    .detect_floor(detect_floor),
    .channel_enable(channel_enable),
    .tx_active(tx_active),
    .region_enable({dec_enable, demod_enable, sync_enable, chan_enable}),
    .slot_max(slot_max),
    .slot_max_clear(slot_max_clear),
    .packet_event(packet_event),
    .sig_error_event(sig_error_event),
    .abort_event(abort_event),
    .overrun_event(overrun_event),
    .overflow_event(overflow_event),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_tap(coef_tap),
    .coef_write_data(coef_write_data),
    .coef_done(coef_done),
    .coef_read_data(coef_read_back)
  );

  coef_port u_coef_port (
    .clk(clk_core),
    .rst_n(regs_rst_n),
    .chan_enable(chan_enable),
    .chan_read(coef_read),
    .chan_address(coef_read_address),
    .chan_read_data(coef_read_data),
    .active_bank(active_bank),
    .request(coef_request),
    .write(coef_write),
    .tap(coef_tap),
    .write_data(coef_write_data),
    .done(coef_done),
    .read_data(coef_read_back),
    .sram_enable(coef_enable),
    .sram_write(coef_macro_write),
    .sram_address(coef_address),
    .sram_write_data(coef_macro_write_data),
    .sram_read_data(coef_macro_read_data)
  );

  sram_sp_256x16 u_coef_store (
    .clk(clk_core),
    .enable(coef_enable),
    .write(coef_macro_write),
    .address(coef_address),
    .write_data(coef_macro_write_data),
    .read_data(coef_macro_read_data)
  );

  // scan ports: chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
