# Caloocan-RX constraints, functional mode

# clk_core and its edge-aligned half-rate clk_cfg
create_clock -name clk_core -period 6.944 -waveform {0 3.472} [get_ports clk_core]
create_clock -name clk_cfg -period 13.888 -waveform {0 6.944} [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2083 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4166 [get_clocks clk_cfg]

# clk_adc
create_clock -name clk_adc -period 62.5 -waveform {0 31.25} [get_ports clk_adc]
set_clock_uncertainty -setup 1.875 [get_clocks clk_adc]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] caloocan_rx_common.sdc]

# sample input
set adc_outside [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$adc_outside -max 25.0 $adc_inputs
set_input_delay {*}$adc_outside -min 2.0 $adc_inputs

# MAC stream
set core_outside [at_mean_arrival clk_core]
set mac_inputs [get_ports {mac_ready mac_tx_active}]
set mac_outputs [get_ports {mac_data[*] mac_valid mac_channel[*] mac_last mac_status[*]}]
set_input_delay {*}$core_outside -max 3.1 $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 3.1 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# AXI4-Lite
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 6.9 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 6.9 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan ports have the budget of the interface on their chain's clock.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -max 3.1 $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max 3.1 $core_scan
set_output_delay {*}$core_outside -min 0.0 $core_scan
set_input_delay {*}$cfg_outside -max 6.9 [get_ports {scan_in[6]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$cfg_outside -max 6.9 [get_ports {scan_out[6]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$adc_outside -max 25.0 [get_ports {scan_in[7]}]
set_input_delay {*}$adc_outside -min 2.0 [get_ports {scan_in[7]}]
set_output_delay {*}$adc_outside -max 25.0 [get_ports {scan_out[7]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[7]}]
