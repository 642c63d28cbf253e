# Timing and electrical ECO on the routed block, with extracted parasitics
source flow/settings.tcl
read_stage route_detail.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# The rules are nominal, and sign-off scales their capacitance by 1.12 at
# the slow corner and 0.88 at the fast one, which the margins cover.
define_process_corner -ext_model_index 0 nominal
extract_to_spef $build/eco_before.spef
puts "before: [slack_summary]"

# cells and places before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance on the long nets, then setup and hold. The extraction
# is nominal, and the margins cover sign-off's scaled capacitance.
set eco_margin 20
set eco_setup_margin 0.05
set eco_hold_margin 0.03
global_route -start_incremental
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_last_gasp \
  -repair_tns $repair_tns
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only their nets need new wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] &&
      $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# The router cannot read back some of its own wires that end in an extended
# point (DRT-1010, a non-orthogonal wire, on a tie net that the ECO had not
# touched), so those nets are routed again too.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation == $odb::dbWireDecoder_POINT_EXT} {
      dict set touched [$net getName] $net
      incr extended
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted, $extended of them for extended points"
global_route -end_incremental
global_connect

route_with_diodes eco_drc.rpt
check_antennas -report_file $build/eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

extract_to_spef $build/eco_after.spef
puts "after: [slack_summary]"
write_stage eco.odb
