// Watches on every register behind a bank gate, bound into the units

// sync unit
bind sync_detector bank_watch #(.WIDTH($bits(average_real))) u_watch_average_real (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_state.enable), .value({>>{average_real}}));
bind sync_detector bank_watch #(.WIDTH($bits(average_imag))) u_watch_average_imag (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_state.enable), .value({>>{average_imag}}));
bind sync_detector bank_watch #(.WIDTH($bits(average_power))) u_watch_average_power (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_state.enable), .value({>>{average_power}}));
bind sync_detector bank_watch #(.WIDTH($bits(run))) u_watch_run (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_state.enable), .value({>>{run}}));
bind sync_detector bank_watch #(.WIDTH($bits(entry_real))) u_watch_entry_real (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_entries.enable), .value({>>{entry_real}}));
bind sync_detector bank_watch #(.WIDTH($bits(entry_imag))) u_watch_entry_imag (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_entries.enable), .value({>>{entry_imag}}));
bind sync_detector bank_watch #(.WIDTH($bits(detect_frequency))) u_watch_detect_frequency (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_frequency.enable), .value(detect_frequency));
bind sync_queue bank_watch #(.WIDTH($bits(entries))) u_watch_entries (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_entries.enable), .value({>>{entries}}));

// ring writer channel state
bind ring_writer bank_watch #(.WIDTH($bits(grid_mode))) u_watch_grid_mode (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_channels.enable), .value({>>{grid_mode}}));
bind ring_writer bank_watch #(.WIDTH($bits(slot))) u_watch_slot (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_channels.enable), .value({>>{slot}}));
bind ring_writer bank_watch #(.WIDTH($bits(position))) u_watch_position (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_channels.enable), .value({>>{position}}));
bind ring_writer bank_watch #(.WIDTH($bits(step))) u_watch_step (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_channels.enable), .value({>>{step}}));
bind ring_writer bank_watch #(.WIDTH($bits(remaining))) u_watch_remaining (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_channels.enable), .value({>>{remaining}}));
bind ring_writer bank_watch #(.WIDTH($bits(count_known))) u_watch_count_known (
  .clk(clk), .reset_n(rst_n), .enable(u_cg_channels.enable), .value({>>{count_known}}));

// channelizer branch buffer and both FFT memories, a watch for each bank
bind channelizer_transform bank_watch #(.WIDTH($bits(buffer_real))) u_watch_buffer_real (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_branches.enable), .value({>>{buffer_real}}));
bind channelizer_transform bank_watch #(.WIDTH($bits(buffer_imag))) u_watch_buffer_imag (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_branches.enable), .value({>>{buffer_imag}}));
bind fft_engine bank_watch #(.WIDTH($bits(bank_real[0]))) u_watch_bank_real_0 (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_memory.enable), .value({>>{bank_real[0]}}));
bind fft_engine bank_watch #(.WIDTH($bits(bank_real[1]))) u_watch_bank_real_1 (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_memory.enable), .value({>>{bank_real[1]}}));
bind fft_engine bank_watch #(.WIDTH($bits(bank_imag[0]))) u_watch_bank_imag_0 (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_memory.enable), .value({>>{bank_imag[0]}}));
bind fft_engine bank_watch #(.WIDTH($bits(bank_imag[1]))) u_watch_bank_imag_1 (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_memory.enable), .value({>>{bank_imag[1]}}));

// soft buffer
bind soft_buffer bank_watch #(.WIDTH($bits(write_bank))) u_watch_write_bank (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_write.enable), .value({>>{write_bank}}));
bind soft_buffer bank_watch #(.WIDTH($bits(read_data))) u_watch_read_data (
  .clk(clk), .reset_n(1'b1), .enable(u_cg_read.enable), .value(read_data));
