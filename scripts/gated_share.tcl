# Share of clk_core flops behind a regional clock gate, and the starting utilization
source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/final.odb"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
set regions {chan sync demod dec}
set regional_gates [lmap region $regions {string cat u_cg_$region.u_cell}]
set min_share 0.85
set utilization_tolerance 0.02
set_thread_count $threads
strict_queries
read_db $database
define_corners slow
foreach lib $corner_libs(slow) {
  read_liberty -corner slow $lib
}
set block [ord::get_db_block]
puts "gated: $database, start $start"

# The port behind a clock net, the regional gate between them if any, and
# the number of bank gates. A bank gate passes its region on. A tie cell
# gives no port.
proc net_origin {net} {
  global origins regional_gates
  set id [$net getId]
  if {[info exists origins($id)]} {
    return $origins($id)
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [set origins($id) [list [$port getName] "" 0]]
    }
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
    lassign [net_origin [[$driver findITerm CLK] getNet]] port gate banks
    if {[$driver getName] ni $regional_gates} {
      return [set origins($id) [list $port $gate [expr {$banks + 1}]]]
    }
    if {$gate ne ""} {
      error "clock gate [$driver getName] sits behind $gate"
    }
    return [set origins($id) [list $port [$driver getName] $banks]]
  }
  set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $inputs] == 0} {
    return [set origins($id) {{} {} 0}]
  }
  if {[llength $inputs] != 1} {
    error "clock net [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName])"
  }
  return [set origins($id) [net_origin [[lindex $inputs 0] getNet]]]
}

# register clock pins by kind, clock and gate
set gates [lmap region $regions {expr {"u_cg_$region.u_cell"}}]
set banked 0
foreach kind {flop sram} {
  foreach gate [concat $gates ungated] {
    set count($kind,$gate) 0
  }
  set count($kind,other) 0
}
foreach pin [sta::all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
  set port ""
  set gate ""
  set banks 0
  if {[$term getNet] ne "NULL"} {
    lassign [net_origin [$term getNet]] port gate banks
  }
  if {$banks > 1} {
    error "[$inst getName] is behind $banks bank gates"
  }
  if {$port eq "clk_core" && $kind eq "flop" && $banks} {
    incr banked
  }
  if {$port ne "clk_core"} {
    incr count($kind,other)
  } elseif {$gate eq ""} {
    incr count($kind,ungated)
  } elseif {$gate in $gates} {
    incr count($kind,$gate)
  } else {
    error "[$inst getName] is behind $gate, which is no regional gate"
  }
}

# figures by gate
set failures 0
foreach kind {flop sram} {
  set gated($kind) 0
  foreach gate $gates {
    incr gated($kind) $count($kind,$gate)
  }
  set total($kind) [expr {$gated($kind) + $count($kind,ungated)}]
}
set labels [dict create ungated "clk_core ungated" other "other clocks"]
puts [format "gated: %-18s %6s %16s" "" flops "SRAM clock pins"]
foreach gate [concat $gates ungated other] {
  set label [expr {[dict exists $labels $gate] ? [dict get $labels $gate] : $gate}]
  puts [format "gated: %-18s %6d %16d" $label $count(flop,$gate) $count(sram,$gate)]
}
if {$total(flop) == 0} {
  error "no clk_core flop found"
}
set share [expr {double($gated(flop)) / $total(flop)}]
set passed [expr {$share >= $min_share}]
puts [format "gated: %s flops %d of %d behind a regional gate (%.1f%%), at least %.0f%%" \
  [expr {$passed ? "pass" : "FAIL"}] $gated(flop) $total(flop) [expr {100 * $share}] [expr {100 * $min_share}]]
puts [format "gated: SRAM clock pins %d of %d behind a regional gate" $gated(sram) $total(sram)]
puts [format "gated: flops %d of %d behind a bank gate" $banked $total(flop)]
if {!$passed} {
  incr failures
}

# starting utilization: cells and macros over the core, from the floorplan
if {![file exists $start]} {
  error "no floorplan database $start"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start_block getCoreArea]
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
odb::dbDatabase_destroy $start_db
set passed [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
puts [format "gated: %s utilization %.1f%% at the start, target %.0f%%" \
  [expr {$passed ? "pass" : "FAIL"}] [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {!$passed} {
  incr failures
}

if {$failures} {
  puts "gated: FAIL"
  exit 1
}
puts "gated: PASS"
