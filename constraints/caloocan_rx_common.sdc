# Caloocan-RX constraints shared by both modes, sourced after the clocks

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl

# Each reset pin is asserted asynchronously and released through a two-flop
# synchronizer on every clock that it clears (in test_mode it drives the flops
# directly). We give the assertion one clk_core period to reach the registers
# and leave the release to the synchronizers, so hold is not checked.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_cfg] 0.0 [get_ports rst_cfg_n]
set_input_delay {*}[at_mean_arrival clk_adc] 0.0 [get_ports rst_adc_n]
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_adc_n}]
set registers [concat [all_registers -async_pins] [all_registers -data_pins]]
set_max_delay 6.944 -ignore_clock_latency -from $reset_ports -to $registers
set_false_path -hold -from $reset_ports

# clk_adc is unrelated to clk_core. Only the sample FIFO crosses: its Gray
# pointers and single-bit levels pass two-flop synchronizers, and its storage
# is read only after the write pointer has crossed. Every crossing path gets
# one clk_core period so that the pointer bits arrive within one sample of the
# synchronizer, and no hold check.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# The read pointer and the clk_core resets go the other way, with the same bound.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
