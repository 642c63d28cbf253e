# Caloocan-RX constraints, scan shift mode

# all three clock pins at 25 MHz
create_clock -name clk_core -period 40.0 -waveform {0 20.0} [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 -waveform {0 20.0} [get_ports clk_cfg]
create_clock -name clk_adc -period 40.0 -waveform {0 20.0} [get_ports clk_adc]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift selects the scan inputs, opens every clock gate and hands each reset
# pin straight to its flops.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] caloocan_rx_common.sdc]

# In shift each reset pin reaches its flops directly, through the whole
# reset tree, and the tester changes it with the scan inputs. It gets the
# shift period less the tester's 10 ns in place of one clk_core period.
set_max_delay 30.0 -ignore_clock_latency -from $reset_ports -to $registers

# scan chains: 0 to 5 on clk_core, 6 on clk_cfg, 7 on clk_adc
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set adc_outside [at_mean_arrival clk_adc]
set core_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -max 10.0 $core_ports
set_input_delay {*}$core_outside -min 0.0 $core_ports
set core_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max 10.0 $core_ports
set_output_delay {*}$core_outside -min 0.0 $core_ports
set_input_delay {*}$cfg_outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$cfg_outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$adc_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$adc_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports stay connected during shift, with a quarter of the period
# on their own clock.
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$adc_outside -max 10.0 $adc_inputs
set_input_delay {*}$adc_outside -min 0.0 $adc_inputs
set mac_inputs [get_ports {mac_ready mac_tx_active}]
set mac_outputs [get_ports {mac_data[*] mac_valid mac_channel[*] mac_last mac_status[*]}]
set_input_delay {*}$core_outside -max 10.0 $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 10.0 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs
