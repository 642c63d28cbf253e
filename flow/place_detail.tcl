# Electrical repair and detailed placement
source flow/settings.tcl
read_stage scan_stitch.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# A buffer at every port. buffer_ports leaves out inputs under case
# analysis, which the flow's constraints lift from scan_enable and test_mode.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# slew, capacitance and fanout, then setup before the clock tree
repair_design
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $max_utilization \
  -repair_tns $place_repair_tns
set chained [rebuffer_chains]
puts "repair: [llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# every cell on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
puts [slack_summary]
write_stage place_detail.odb
