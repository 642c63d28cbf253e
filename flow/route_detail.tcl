# Detailed routing, with antenna repair rounds on what it leaves
source flow/settings.tcl
read_stage route_global.odb
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "route_global.odb holds no global routes"
}

set route_arguments [list -output_drc $build/route_detail_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# A round of diodes costs another pass of the router over the whole block,
# so only one is allowed. Its margin covers nets that the router leaves just
# over the ratio (207 against 200 on one net of the eeed583 release run).
for {set round 1} {$round <= 1 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build/route_detail_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_stage route_detail.odb
