# Floorplan and scan rules, held against a database of the flow and its settings
source flow/settings.tcl
set_thread_count $threads
set checked [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place_detail.odb"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
read_db $checked
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $checked, start $start"

set failures 0
proc result {name passed detail} {
  global failures
  puts "check: [expr {$passed ? "pass" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# outline as in the settings
set die [$block getDieArea]
set core [$block getCoreArea]
set wanted_die [lmap value [die_box] {expr {round($value * $dbu)}}]
set wanted_core [lmap value [core_box] {expr {round($value * $dbu)}}]
result outline [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $wanted_die \
  && [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $wanted_core}] \
  "die [microns [$die dx]] x [microns [$die dy]] um, settings [join [lmap value [lrange [die_box] 2 3] {format %.2f $value}] { x }] um"

# utilization at the start: cells and macros over the core, from the floorplan
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {$area / (double([$start_core dx]) * [$start_core dy])}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "%.1f%% at the start, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $start_db

# keep-out: no row, cell, pin or supply shape on Metal1 to Metal4; blocked
lassign [lmap value [keep_out_box] {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
set intruders {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders [$inst getName]
  }
}
set low_layers {}
foreach name $keep_out_layers {
  lappend low_layers [[$block getTech] findLayer $name]
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {$layer in $low_layers} {
          lappend intruders "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] in $low_layers && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders "pin [$port getName]"
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked placement
  }
}
set missing {}
foreach name [concat $keep_out_layers placement] {
  if {$name ni $blocked} {
    lappend missing $name
  }
}
result keep-out [expr {[llength $intruders] == 0 && [llength $missing] == 0}] \
  "[llength $intruders] intruders[expr {[llength $intruders] ? " [lrange $intruders 0 4]" : ""}], [expr {[llength $missing] ? "not blocked on $missing" : "blocked on Metal1-Metal4 and for placement"}]"

# macros: legal, and where the plan puts them, facing their logic
set misplaced {}
if {[catch {check_macros} message]} {
  lappend misplaced $message
}
dict for {name place} [macro_plan] {
  lassign $place x y orient
  set inst [$block findInst $name.u_macro]
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] {microns $value}] at_x at_y
  if {[$inst getOrient] ne $orient || abs($at_x - $x) > 0.01 || abs($at_y - $y) > 0.01} {
    lappend misplaced "$name [$inst getOrient] at ($at_x, $at_y), planned $orient at ($x, $y)"
  }
}
result macros [expr {[llength $misplaced] == 0}] \
  "[expr {[llength $misplaced] ? [join $misplaced {; }] : "ten macros R0 or MX where planned"}]"

# pins on their edges, clk_core in the middle of the south edge
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set sides [list west $west_pins east $east_decoder_pins east $east_middle_pins south $south_pins \
  south $clock_pin]
set wrong {}
set count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      set edge [edge_of $box]
      if {$edge ne $wanted} {
        lappend wrong "$name on $edge, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
      }
      if {$name eq $clock_pin && abs(([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2) > 5 * $dbu} {
        lappend wrong "$name at x [microns [$box xMin]], not mid-south"
      }
    }
  }
}
result pins [expr {[llength $wrong] == 0 && $count > 0}] \
  "$count pins, [llength $wrong] misplaced[expr {[llength $wrong] ? " [lrange $wrong 0 4]" : ""}]"

# scan chains: eight, each from scan_in[i] to scan_out[i] on one clock
proc scan_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SCD"} {
      lappend loads flop $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads port [$port getName]
    }
  }
  return $loads
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chain_faults {}
set stitched 0
set chains 0
dict for {clock indices} $scan_chains {
  foreach index $indices {
    incr chains
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set end ""
    while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
      set next {}
      set ports {}
      foreach {kind load} [scan_loads $net] {
        lappend [expr {$kind eq "flop" ? "next" : "ports"}] $load
      }
      if {[llength $next] == 0 && "scan_out\[$index\]" in $ports} {
        set end "scan_out\[$index\]"
        break
      }
      if {[llength $next] != 1} {
        break
      }
      lappend flops [lindex $next 0]
      set net [[[lindex $next 0] findITerm Q] getNet]
    }
    if {$end eq ""} {
      lappend chain_faults "chain $index breaks after [llength $flops] flops"
      continue
    }
    set clocks [lsort -unique [lmap inst $flops {clock_source [$inst findITerm CLK]}]]
    if {$clocks ne [list $clock]} {
      lappend chain_faults "chain $index clocked by [join $clocks {, }], wanted $clock"
    }
    if {[string match *.first_stage_reg [[lindex $flops end] getName]]} {
      lappend chain_faults "chain $index ends on [[lindex $flops end] getName]"
    }
    incr stitched [llength $flops]
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops in chains"
}
result chains [expr {[llength $chain_faults] == 0 && $chains == 8}] \
  "$chains chains, $stitched flops[expr {[llength $chain_faults] ? ", [join $chain_faults {; }]" : ""}]"

# signals on Metal1 to Metal5: the settings, the pins and any routed wire
set tech [$block getTech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set above {}
if {$signal_layers ne "Metal1-Metal5" || $max_signal_layer ne "Metal5" || [$block getMaxRoutingLayer] > $top_level} {
  lappend above "settings $signal_layers, routing up to $max_signal_layer"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend above "[$net getName] on [$layer getName]"
      break
    }
  }
}
result layers [expr {[llength $above] == 0}] \
  "signals up to $max_signal_layer[expr {[llength $above] ? ", [llength $above] above: [lrange $above 0 4]" : ""}]"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "check: every floorplan check passed"
