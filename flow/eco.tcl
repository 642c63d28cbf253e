# Timing and electrical ECO on the routed block, with extracted parasitics.
# flow/route_detail.tcl sources it after the detailed route when ECO is set,
# in the same session, where the settings are already read: the detailed
# router keeps its own view of the wires there and routes only what the
# repair changed. A new session has to read the wires back from the
# database, and the router reads some of its own wires (a segment that ends
# in an extended point at an SRAM pin) as diagonal pieces (DRT-1010, 58 nets
# in trial e3); routing those nets again as well counted 1.07 million
# violations in the first pass (trial e2, runs/eco.rst).
if {![info exists routed_session]} {
  error "eco.tcl runs inside flow/route_detail.tcl, after the detailed route"
}
set_dont_use $dont_use
set block [ord::get_db_block]

# Rounds. The extraction after each round gives the slack that sign-off
# reads (+0.128 ns in both in the release run of dfbb3f6). The reroute of
# the nets that a round changed costs slack that the round's own figure
# does not show: in trial p6 the sizing left +0.188 ns on
# the worst endpoint, and the extraction after the reroute read -0.010 ns, on
# a channelizer filter path whose gates were resized. A second round then
# repairs from that extraction, when its setup slack is under
# eco_setup_target or its hold slack under eco_hold_target.
set eco_rounds 2
set eco_setup_target 0.02
set eco_hold_target 0.01
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set stem [expr {$round == 1 ? "eco" : "eco$round"}]
  puts "eco: round $round"

  # cells and places before the repair
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # The global router's routes in this session are the ones read from
  # route_global.odb, and the diode rounds have moved cells since. Restored
  # from the stored guides, some no longer reach every pin: the setup repair's
  # buffer moves, which build their trees from the global routes, stopped on
  # one such net (RSZ-0074 on net _105439_ in the release run of 60fe229), and
  # the incremental route after the repair ended congested on another
  # (GRT-0304 on net _048713_, then GRT-0116 in trial t14). A global route of
  # the whole block, with route_global.tcl's settings, first gives every net a
  # route to its present pins. The detailed router keeps its wires, and routes
  # again only the nets that the repair changes. In trial t16 the incremental
  # route after the repair then ended without congestion, where t14 had
  # stopped (GRT-0116) and t15 had left congested guides (DRT-0352).
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_report_file $build/${stem}_route_global.rpt -congestion_iterations 50

  # Each corner reads the extraction with sign-off's capacitance scaling. The
  # extraction runs in a session of its own on the database just written, since
  # it would drop the router's patches here: trial t13 extracted in this
  # session, and sign-off's routing check then found 18,572 min-area misses.
  # A later round reads the previous round's extraction again after its
  # global route.
  if {$round == 1} {
    extract_to_spef $build/eco_before $build/eco_start.odb
  } else {
    foreach corner $corner_names {
      read_spef -corner $corner $build/eco_after_$corner.spef
    }
  }
  puts "before: [slack_summary]"

  # SRAM clock order first (flow/sram_clock_order.tcl): on the release run's
  # block of dccba21 it raised 75 capture flops with 96 buffers at a margin of
  # 0.03 ns, where u_ring3's port B was 0.062 ns late. The margin here is 0.04
  # ns, for the routes of the new clock nets.
  #
  # Then setup, then hold. The worst routed paths of trial t12 were weak drivers
  # on long nets (a sg13g2_buf_1 on 122 fF, 0.77 ns of slew, in the decoder
  # branch metrics), which sizing cures. In trial t13 the repair's own figure
  # ended at +0.030 ns, and the routed result read -0.173 ns here and -0.052 ns
  # at sign-off, so the setup margin is 0.25 ns, on the worst fifth of the
  # endpoints within it. The setup repair only sizes cells and swaps pins.
  # Its buffer moves build their trees from the global routes, and failed on
  # every net in trial t16 (RSZ-0075) and stopped the release run of ed2feb7
  # (RSZ-0074 on net _105439_, whose load _377371_/A lies on a gcell edge
  # that its guides miss), even after the new global route. Sizing alone took
  # the release run's block of dccba21 from -0.698 to -0.348 ns (trials q3 V7
  # and t16). repair_design is not run, since its fanout buffers on the
  # test-port trees broke sign-off's slew limit by 0.8 ns in t13, where
  # sign-off had passed every electrical item before the ECO.
  #
  # After sizing, the release run of 3be5d5e to 792765b still missed by
  # -0.120 ns at sign-off, through a sg13g2_nand3_1 on 71 fF and a
  # sg13g2_nor2_2 on 164 fF (1.0 ns of slew each), cells with no larger size
  # in reach. Each such weak driver on the worst paths then gets a strong
  # buffer beside it for all its loads (flow/eco_isolate.tcl), and sizing
  # runs again on the new cells.
  set eco_setup_margin 0.25
  set eco_hold_margin 0.05
  global_route -start_incremental
  source flow/sram_clock_order.tcl
  set sram_order_margin 0.04
  puts "eco: [repair_sram_clock_order $sram_order_margin]"
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -repair_tns 20 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  source flow/eco_isolate.tcl
  puts "eco: [isolate_weak_drivers $eco_setup_margin 0.4 200 sg13g2_buf_8] weak drivers isolated"
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -repair_tns 20 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  puts "eco: [buffer_far_delay_cells 40.0] SRAM inputs buffered behind far delay cells"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # unchanged cells locked, so that only the new and resized ones move
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The router follows every change through the database's callbacks (new,
  # moved and resized cells, new connections) and routes the nets concerned.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] ||
        $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    }
  }
  puts "eco: $changed cells new, resized or moved"

  global_route -end_incremental -congestion_report_file $build/${stem}_route_incremental.rpt
  global_connect

  route_with_diodes ${stem}_drc.rpt
  check_antennas -report_file $build/${stem}_antennas.rpt
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
  }

  write_stage eco.odb
  extract_to_spef $build/eco_after $build/eco.odb
  puts "after: [slack_summary]"
  if {[sta::worst_slack -corner slow -max] >= $eco_setup_target &&
      [sta::worst_slack -corner fast -min] >= $eco_hold_target} {
    break
  }
}
