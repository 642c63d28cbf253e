# Copies of a placed database, each with one deliberate floorplan fault, for
# scripts/check_floorplan.tcl to catch
source flow/settings.tcl
set good [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place_detail.odb"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
set faults $build/faults
file mkdir $faults

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

proc block_of {db} {
  return [[$db getChip] getBlock]
}

proc save {db name} {
  global faults
  odb::write_db $db $faults/$name.odb
  odb::dbDatabase_destroy $db
  puts "fault: $faults/$name.odb"
}

# outline: the die a site wider than the settings
set db [load $good]
set block [block_of $db]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]
save $db outline

# utilization: a fifth of the cells gone from the start
set db [load $start]
set block [block_of $db]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
  }
}
save $db utilization

# keep-out: one cell moved into it
set db [load $good]
set block [block_of $db]
set dbu [$block getDbUnitsPerMicron]
lassign [keep_out_box] x0 y0 x1 y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
    break
  }
}
save $db keep_out

# macros: u_ring1 turned upright
set db [load $good]
set block [block_of $db]
set inst [$block findInst u_ring1.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
save $db macro_r90

# pins: mac_valid moved to the west edge
set db [load $good]
set block [block_of $db]
set port [$block findBTerm mac_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
set y [$box yMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]
$pin setPlacementStatus PLACED
save $db pin_side

# chains: the first flops of chains 0 and 7 trade places, so that each chain
# holds a flop of the other's clock
proc first_scan_pin {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      return $term
    }
    set output [$inst findITerm X]
    if {$output ne "NULL"} {
      return [first_scan_pin [$output getNet]]
    }
  }
  error "no scan flop behind [$net getName]"
}

proc swap_inputs {first second} {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

set db [load $good]
set block [block_of $db]
set pins {}
foreach index {0 7} {
  set head [first_scan_pin [[$block findBTerm "scan_in\[$index\]"] getNet]]
  lappend pins $head [first_scan_pin [[[$head getInst] findITerm Q] getNet]]
}
lassign $pins core_head core_next adc_head adc_next
swap_inputs $core_head $adc_head
swap_inputs $core_next $adc_next
save $db chain_clock

# layers: a signal wire on TopMetal1
set db [load $good]
set block [block_of $db]
set net [$block findNet {mac_valid}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
save $db layers
