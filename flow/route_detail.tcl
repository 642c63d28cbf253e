# Detailed routing, with antenna repair rounds on what it leaves
source flow/settings.tcl
read_stage route_global.odb
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "route_global.odb holds no global routes"
}

route_with_diodes route_detail_drc.rpt
check_antennas -report_file $build/route_detail_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

# With ECO set (make eco, in the chain to GDS), the ECO on extracted
# parasitics follows in this session (flow/eco.tcl, runs/eco.rst).
if {[info exists ::env(ECO)]} {
  write_stage eco_start.odb
  set routed_session 1
  source flow/eco.tcl
} else {
  write_stage route_detail.odb
}
