# Clock reports on copies of a clock-tree database and its floorplan, each copy with its faults
source flow/settings.tcl
set source [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/final.spef"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
set faults $build/clock_faults
file mkdir $faults
set_thread_count $threads
strict_queries
read_db $source
define_corners slow
foreach lib $corner_libs(slow) {
  read_liberty -corner slow $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A chain of small buffers ahead of one clock pin
set serial 0
proc delay_pin {name count} {
  global dbu serial
  set pin [get_pins $name]
  set location [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    incr serial
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -location $location \
      -buffer_name clock_fault_$serial
  }
}

# tree: the dec gate late, an SRAM clock pin after its capture flops, a
# clk_adc flop late, and a clk_cfg flop and a chan flop past the insertion
# limit. The new nets are not in the block's SPEF, so the report also finds
# clock nets without parasitics on this copy.
set first_pin {}
foreach pin [sta::all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set master [[$term getInst] getMaster]
  if {[$term getNet] eq "NULL" || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set clock [clock_source $term]
  if {![dict exists $first_pin $clock]} {
    dict set first_pin $clock [get_full_name $pin]
  }
}
set adc_pin [dict get $first_pin clk_adc]
set cfg_pin [dict get $first_pin clk_cfg]

# first flop down the chan gate's tree
set chan_pin ""
set net [[[$block findInst u_cg_chan.u_cell] findITerm GCLK] getNet]
while {$chan_pin eq ""} {
  set next NULL
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    # a bank gate's CLK is a gate's pin, not a sink: its flops lie below
    if {[[$term getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      set chan_pin [get_full_name [get_pins [$inst getName]/CLK]]
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set next [$output getNet]
      }
    }
  }
  if {$chan_pin eq "" && $next eq "NULL"} {
    error "no flop found under u_cg_chan.u_cell"
  }
  set net $next
}

delay_pin u_cg_dec.u_cell/CLK 6
delay_pin u_survivor1.u_macro/A_CLK 4
delay_pin $adc_pin 10
delay_pin $cfg_pin 20
delay_pin $chan_pin 20
write_db $faults/tree.odb
puts "fault tree: u_cg_dec.u_cell/CLK, u_survivor1.u_macro/A_CLK, $adc_pin, $cfg_pin and $chan_pin behind 6, 4, 10, 20 and 20 buffers"

# bypass: the loads of the sync gate's clock moved to its input clock, on
# a fresh copy
set bypass_db [odb::dbDatabase_create]
odb::read_db $bypass_db $source
set gate [[[$bypass_db getChip] getBlock] findInst u_cg_sync.u_cell]
set input [[$gate findITerm CLK] getNet]
set moved 0
foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $input
    incr moved
  }
}
odb::write_db $bypass_db $faults/bypass.odb
odb::dbDatabase_destroy $bypass_db
puts "fault bypass: $moved loads of u_cg_sync.u_cell/GCLK moved to its CLK net"

# utilization: every fifth cell taken from the floorplan
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set removed 0
set index 0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock] && [incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::write_db $start_db $faults/utilization.odb
odb::dbDatabase_destroy $start_db
puts "fault utilization: $removed of $index cells taken from $start"

# Each report must fail, and print every pattern of its fault
set missed 0
proc expect {fault script settings patterns} {
  global faults missed
  set log $faults/$fault.log
  array set ::env [concat $settings [list BUILD $faults/$fault]]
  set status [catch {exec openroad -no_init -exit $script >& $log}]
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set absent [lmap pattern $patterns {expr {[llength [lsearch -all -glob $lines $pattern]] ? [continue] : $pattern}}]
  if {!$status} {
    puts "fault $fault: not caught, $script passed"
    incr missed
  } elseif {[llength $absent]} {
    puts "fault $fault: failed without [join $absent {, }]"
    incr missed
  } else {
    puts "fault $fault: caught, [join [lmap pattern $patterns {lsearch -inline -glob $lines $pattern}] {; }]"
  }
}

# a name as a glob pattern that matches only itself
proc literal {name} {
  return [string map {* \\* ? \\? [ \\[ ] \\]} $name]
}

expect trunk_tree scripts/trunk_report.tcl [list CLOCK_DB $faults/tree.odb CLOCK_SPEF $parasitics] [list \
  {trunk: fail parasitics: func slow: * clock nets have no parasitics*} \
  {trunk: fail window: func slow*} {trunk: fail sram: func slow: u_survivor1.u_macro/A_CLK*} \
  {trunk: fail skew: func slow: clk_adc*} {trunk: fail skew: func slow: clk_cfg *} \
  "trunk: fail insertion: func slow: clk_cfg latest sink at * ([literal $cfg_pin]), limit*" \
  "trunk: fail insertion: func slow: chan latest sink at * ([literal $chan_pin]), limit*" \
  "trunk: fail insertion: func slow: clk_core latest sink at * ([literal $chan_pin]), limit*" \
  {trunk: FAIL *}]
expect trunk_bypass scripts/trunk_report.tcl [list CLOCK_DB $faults/bypass.odb CLOCK_SPEF $parasitics] {
  {trunk: fail session: func slow*no clock sink in group sync*} {trunk: FAIL *}
}
expect trunk_missing scripts/trunk_report.tcl [list CLOCK_DB $faults/missing.odb CLOCK_SPEF $parasitics] {
  {trunk: FAIL database}
}
expect trunk_spef_missing scripts/trunk_report.tcl [list CLOCK_DB $source CLOCK_SPEF $faults/missing.spef] {
  {trunk: fail parasitics: no file *missing.spef} {trunk: FAIL parasitics}
}
expect gated_bypass scripts/gated_share.tcl [list CLOCK_DB $faults/bypass.odb START_DB $start] {
  {gated: FAIL flops*} {gated: FAIL}
}
expect gated_utilization scripts/gated_share.tcl [list CLOCK_DB $source START_DB $faults/utilization.odb] {
  {gated: FAIL utilization*} {gated: FAIL}
}
expect gated_missing scripts/gated_share.tcl [list CLOCK_DB $faults/missing.odb START_DB $start] {
  {*ORD-0007*}
}
if {$missed} {
  error "$missed clock report faults not caught"
}
puts "fault: every clock report fault caught"
