name,figure,value
caloocan_rx,bench_last_byte_ns,33768
caloocan_rx,bench_symbol_cycles,276
caloocan_rx,cell_area_um2,2.1551e+06
caloocan_rx,core_area_um2,4.43272e+06
caloocan_rx,die_area_um2,4.52554e+06
caloocan_rx,excepted_endpoints,10433
caloocan_rx,exceptions,11
caloocan_rx,hold_slack_ns,0.022547
caloocan_rx,max_delays_ns,36.944
caloocan_rx,period_ns,6.944
caloocan_rx,power_mw,87.3934
caloocan_rx,setup_slack_ns,0.112082
caloocan_rx,synth_cells,228091
caloocan_rx,timed_endpoints,70918
caloocan_rx,wire_length_um,6.76301e+06
