# Global placement, timing-driven
source flow/settings.tcl
read_stage pdn.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Pins go next to their cells once these have a first place.
global_placement -skip_io -density $place_density
place_io
global_placement -timing_driven -density $place_density

# Synthesis left one tie cell for each level. Each run of eight tied pins,
# in the order of their places, gets a tie of its own beside the first.
set block [ord::get_db_block]
set ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      set output $term
    }
  }
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list [expr {$y / 20000}] $x $term]
    }
  }
  set loads [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {lindex $item 2}]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $tie setLocation $x $y
  for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
    set name "tie_[incr ties]"
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$cell findITerm [[$output getMTerm] getName]] connect $net
    lassign [[[lindex $loads $first] getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach term [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
      $term disconnect
      $term connect $net
    }
  }
}
puts "ties: $ties added"
global_connect

# macros: fixed, inside the core, apart, unrotated
check_macros

# supplies: the grid and every macro pin (cells join the rails once legal)
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

estimate_parasitics -placement
puts [slack_summary]
write_stage place_global.odb
