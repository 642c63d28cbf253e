# Clocks and reset budgets of the reset path check's bad input

create_clock -name clk_core -period 6.944 [get_ports clk_core]
create_clock -name clk_cfg -period 13.888 [get_ports clk_cfg]
create_clock -name clk_adc -period 62.5 [get_ports clk_adc]

set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports {rst_cfg_n cfg_awvalid}]
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set_output_delay -clock clk_cfg 6.9 [get_ports cfg_awready]
set_output_delay -clock clk_core 3.1 [get_ports mac_valid]
