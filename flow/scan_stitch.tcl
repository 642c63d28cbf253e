# Scan chains stitched by location after global placement
source flow/settings.tcl
read_stage place_global.odb
read_constraints
set block [ord::get_db_block]

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  dict lappend flops [clock_source [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "scan flops on $clock, which has no chain"
  }
}

# Serpentine order through bands of the die, so that each chain link is short.
set band [expr {30.0 * [$block getDbUnitsPerMicron]}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# A chain may not end on the first stage of a synchronizer, nor on a flop
# that already drives a port.
proc unfit_end {inst} {
  if {[string match *.first_stage_reg [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc connect_pin {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

proc stitch {block index flops} {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set last [expr {[llength $flops] - 1}]
  set end $last
  while {$end > 0 && [unfit_end [lindex $flops $end]]} {
    incr end -1
  }
  if {$end != $last} {
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  }

  # scan_in feeds the first flop; each flop feeds the next
  set net [$port_in getNet]
  foreach inst $flops {
    connect_pin [$inst findITerm SCD] $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # scan_out leaves the tie net for the last flop; a tie left with no load goes
  # A tie net that keeps loads loses the port's name, which the netlist
  # would otherwise give to two drivers.
  set old [$port_out getNet]
  $port_out disconnect
  $port_out connect $net
  set loads [lmap term [$old getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] > 0} {
    $old rename "scan_tie_$index"
  }
  if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
    foreach term [$old getITerms] {
      set tie [$term getInst]
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  return $flops
}

set total 0
dict for {clock chains} $scan_chains {
  set ordered [serpentine [dict get $flops $clock] $band]
  set count [llength $chains]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  foreach index $chains {
    set part [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
    set part [stitch $block $index $part]
    puts "scan: chain $index on $clock, [llength $part] flops, [[lindex $part 0] getName] to [[lindex $part end] getName]"
    incr total [llength $part]
  }
}
puts "scan: $total flops in [llength [concat {*}[dict values $scan_chains]]] chains"

# constraints: every endpoint timed, every port with a delay
if {![check_setup -verbose]} {
  error "constraints are incomplete"
}
write_stage scan_stitch.odb
