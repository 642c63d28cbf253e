name,figure,value
caloocan_rx,bench_last_byte_ns,33768
caloocan_rx,bench_symbol_cycles,276
caloocan_rx,cell_area_um2,2.15811e+06
caloocan_rx,core_area_um2,4.43272e+06
caloocan_rx,die_area_um2,4.52554e+06
caloocan_rx,excepted_endpoints,10462
caloocan_rx,exceptions,13
caloocan_rx,hold_slack_ns,0.049342
caloocan_rx,max_delays_ns,53.888
caloocan_rx,period_ns,6.944
caloocan_rx,power_mw,86.5079
caloocan_rx,setup_slack_ns,0.128294
caloocan_rx,synth_cells,227771
caloocan_rx,timed_endpoints,70814
caloocan_rx,wire_length_um,6.75317e+06
