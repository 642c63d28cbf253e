# Global placement, timing-driven
source flow/settings.tcl
read_stage pdn.odb

# scan_enable and test_mode stay under case analysis here, so that the
# timing-driven round leaves their trees to the repair after placement.
read_sdc constraints/${design}_func.sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Pins go next to their cells once these have a first place.
global_placement -skip_io -density $place_density
place_io

# One timing-driven round instead of the default two, each of which runs a
# full repair.
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow {40}

# Synthesis left one tie cell for each level. Each run of eight tied cell
# pins, in the order of their places, gets a tie of its own beside the
# first, and each tied SRAM pin a tie beside it. The SRAM's BIST and delay
# pins have a slew limit of 0.38 ns, which a tie shared across the die broke
# by up to 2 ns.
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
  set groups {}
  foreach term [[$output getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend groups [list [lrange [$term getAvgXY] 1 2] [list $term]]
    } else {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list [expr {$y / 20000}] $x $term]
    }
  }
  set loads [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {lindex $item 2}]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
    lappend groups [list [[[lindex $group 0] getInst] getLocation] $group]
  }
  foreach group $groups {
    lassign $group location terms
    if {$group eq [lindex $groups 0]} {
      $tie setLocation {*}$location
      continue
    }
    set name "tie_[incr ties]"
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm [[$output getMTerm] getName]] connect $net
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    foreach term $terms {
      $term disconnect
      $term connect $net
    }
  }
}
puts "ties: $ties added"
global_connect

# Every SRAM output is registered in its wrapper. The placer leaves these
# flops, and the hold logic in front of them, up to 200 um from the macro,
# which costs a ns of a path that starts with 5.5 ns of access time. They
# are moved to their pin, just outside the halo, and legalized later. The
# walk from the pin stops at the flop, and after three gates. Buffers do not
# count as gates: the timing-driven round buffers the net to a read flop that
# it placed far away, and a walk that stopped in those buffers left
# u_ring3.a_read_data[1] 1.6 mm from its macro (-0.77 ns).
proc register_cone {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    lappend cells $cell
    set buffer [string match sg13g2_buf_* [[$cell getMaster] getName]]
    if {[[$cell getMaster] isSequential] || ($depth == 0 && !$buffer)} {
      continue
    }
    foreach term [$cell getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend cells {*}[register_cone [$term getNet] [expr {$buffer ? $depth : $depth - 1}]]
      }
    }
  }
  return $cells
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
set pulled {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set edge [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
      set y [expr {[$edge yMin] - round(($macro_halo + $row_height) * $dbu)}]
    } else {
      set y [expr {[$edge yMax] + round($macro_halo * $dbu)}]
    }
    foreach cell [lsort -unique [register_cone [$pin getNet] 2]] {
      $cell setLocation $x $y
      lappend pulled $cell
      incr moved
    }
  }
}
puts "sram: $moved cells moved to their macro pins"

# The buffers that the placer put in front of the moved cells (the read
# enables) now stand at the old places. Those chains go, and repair builds
# new ones. remove_buffers strips every buffer of the design when one name
# fails to match, so they are taken out by hand: each buffer's loads go to
# its input net.
set buffers {}
foreach cell $pulled {
  if {[[$cell getMaster] isSequential]} {
    continue
  }
  foreach term [$cell getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    while {$net ne "NULL"} {
      set source NULL
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          set source [$driver getInst]
        }
      }
      if {$source eq "NULL"} {
        break
      }
      lappend buffers [$source getName]
      set net [[$source findITerm A] getNet]
    }
  }
}
foreach name [lsort -unique $buffers] {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  foreach term [$output getITerms] {
    $term disconnect
    $term connect $input
  }
  foreach port [$output getBTerms] {
    $port disconnect
    $port connect $input
  }
  odb::dbNet_destroy $output
}
puts "sram: [llength [lsort -unique $buffers]] buffers taken out of the read enables"

# macros: fixed, inside the core, apart, unrotated
check_macros

# supplies: the grid and every macro pin (cells join the rails once legal)
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

estimate_parasitics -placement
puts [slack_summary]
write_stage place_global.odb
