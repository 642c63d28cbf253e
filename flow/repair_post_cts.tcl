# Setup and hold repair against the built tree, both corners
source flow/settings.tcl
read_stage cts.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

set chained [rebuffer_chains]
puts "repair: [llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

estimate_parasitics -placement
puts "before repair: [slack_summary]"

# repair_design skips a net under case analysis, which left scan_enable
# driving every scan flop from one buffer. Its case is lifted while the
# fanout is repaired.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set wide [lmap net [$block getNets] {
  expr {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 9 ? [$net getName] : [continue]}
}]
puts "repair: [llength $wide] signal nets with more than 8 loads: $wide"

# Hold is repaired at both corners, since the SRAMs' hold at the slow corner
# exceeds that of their fast view.
set hold_margin 0.03
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization -skip_last_gasp \
  -repair_tns $cts_repair_tns
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
global_connect

puts "repair: [llength [rebuffer_chains]] chained rebuffer cells left"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "slack: hold WNS %.3f ns (slow)" [sta::worst_slack -corner slow -min]]
puts [slack_summary]
write_stage repair_post_cts.odb
