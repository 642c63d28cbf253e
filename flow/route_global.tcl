# Global routing with antenna protection at the SRAM edges
source flow/settings.tcl
read_stage repair_post_cts.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

# The SRAM abstracts carry no antenna figures, so nets across their edges
# are invisible to check_antennas. A diode goes beside each SRAM input and
# beside each cell input that an SRAM output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net location} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master antenna_sram_$diodes]
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      add_diode $net [lrange [$term getAvgXY] 1 2]
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $term && [$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
        add_diode $net [[$load getInst] getLocation]
      }
    }
  }
}
puts "antenna: $diodes diodes at the SRAM edges"
global_connect
detailed_placement
check_placement -verbose

# Metal2 and Metal3 keep room for pin access and the detailed router.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set route_slew_limit 0.75
# Hold is repaired with a margin of 0.08 ns. With 0.03 ns, three data pins
# of u_survivor0 missed hold by 0.018 ns at sign-off's fast corner in the
# release run of a02ae9e, after extraction and on sign-off's Liberty.
set hold_margin 0.08
global_route -congestion_report_file $build/route_global_congestion.rpt -congestion_iterations 50 -verbose

# Repair on the routed lengths, then the moved cells again
# The placer splits some logic across a macro row, and the router takes
# those nets round the row's end: up to 0.16 pF on a single-strength driver
# and 2 ns of slew, well inside the Liberty limit. A tighter slew limit for
# the repair buffers them. The margins cover the routed slew on SRAM data
# pins (their own limit is 0.595 ns), which came out up to 22% over.
estimate_parasitics -global_routing
puts "global route: [slack_summary]"
set_max_transition $route_slew_limit [current_design]
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20

# SRAM inputs
# Detailed routing and sign-off's slow extraction took SRAM data pins from
# 0.56 ns of slew here to 0.77 ns, against their limit of 0.595 ns. Each
# SRAM input over half its limit gets a buffer beside the pin. A buffer or
# inverter that drives an SRAM input from more than sram_pin_reach away is
# made a strength 8 cell: in the release run of a02ae9e, u_estimates
# A_DIN[60] read 0.292 ns of slew here, but its sg13g2_buf_2 stood 460 um
# from the pin and the extracted slew was 0.645 ns. The resizing runs again
# after timing repair, which moves and resizes drivers, and hold is repaired
# after it, since the stronger drivers are faster. A pass of buffers
# there instead (164 of them) cost 0.34 ns of setup at global route, from
# the legalization and the new routes round them.
set sram_pin_slew 0.3
set sram_pin_reach 150.0
proc repair_sram_inputs {insert} {
  global block sram_pin_slew sram_pin_reach
  set buffered 0
  set resized {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {![is_sram_input $term]} {
        continue
      }
      lassign [sram_input_driver $term] driver reach
      if {$insert && [get_property [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] slew_max] > $sram_pin_slew} {
        buffer_beside_sram_pin $term
        incr buffered
      } elseif {$reach > $sram_pin_reach && $driver ne "NULL" &&
                [regexp {^sg13g2_(buf|inv)_[124]$} [[[$driver getInst] getMaster] getName] match kind]} {
        set name [[$driver getInst] getName]
        replace_cell [sta::find_instance $name] sg13g2_${kind}_8
        lappend resized $name
      }
    }
  }
  return "$buffered SRAM inputs buffered, [llength [lsort -unique $resized]] far drivers resized"
}
puts "repair: [repair_sram_inputs 1]"

# Two rounds of timing repair. Legalization and the new routes of the first
# round's cells took 0.2 ns of its gain back, which the second round repairs
# on the new routes.
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1} {
    estimate_parasitics -global_routing
    puts "repair round $round: [slack_summary]"
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_last_gasp \
    -repair_tns $repair_tns
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/route_global_repaired_$round.rpt
  global_connect
}

# The last step repeats the first round's order: a slew repair, the SRAM
# inputs, then setup and hold. Drivers resized here with the timing repair
# alone after them met inconsistent parasitics (EST-0104 in trials p1 and p4,
# with two and four far drivers resized), whether the hold repair came
# alone, in an incremental route of its own or after a setup repair.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
puts "repair after timing repair: [repair_sram_inputs 0]"
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_last_gasp \
  -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
puts "repair: [buffer_far_delay_cells 40.0] SRAM inputs buffered behind far delay cells"
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global_sram.rpt
global_connect
check_placement -verbose

# Diodes on the global routes. A round after detailed routing reroutes the
# whole block (46 minutes at four threads).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

estimate_parasitics -global_routing
puts [slack_summary]
write_stage route_global.odb
