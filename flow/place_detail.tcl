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

# Room along the SRAM pin edges. Global placement leaves each SRAM's read
# flops and their logic on its pins, and legalized as they were, they filled
# a strip along u_estimates to 97% in the release run of 1d98701, where the
# ECO's clock buffers then landed up to 118 um from their flops. Cells
# within pin_strip of a pin edge, outside the halo, take a site of padding
# on each side in this first legalization, which leaves room for the clock
# tree's buffers beside them.
set pin_strip 30.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set edge [$macro getBBox]
  set pin [[$macro findITerm A_CLK] getBBox]
  set reach [expr {round(($macro_halo + $pin_strip) * $dbu)}]
  if {[$pin yMin] - [$edge yMin] < [$edge yMax] - [$pin yMax]} {
    lappend strips [list [$edge xMin] [expr {[$edge yMin] - $reach}] [$edge xMax] [$edge yMin]]
  } else {
    lappend strips [list [$edge xMin] [$edge yMax] [$edge xMax] [expr {[$edge yMax] + $reach}]]
  }
}
set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend padded [sta::find_instance [$inst getName]]
      break
    }
  }
}
set_placement_padding -instances $padded -left 1 -right 1
puts "place: [llength $padded] cells along the SRAM pin edges padded"

detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
optimize_mirroring
check_placement -verbose

# every cell on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
puts [slack_summary]
write_stage place_detail.odb
