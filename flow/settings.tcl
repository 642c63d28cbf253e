# Caloocan-RX flow settings, read by every stage (Yosys and OpenROAD)

set design caloocan_rx
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/caloocan_rx"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_lefs {}
set macro_gds {}
foreach master $macro_masters {
  lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend macro_gds $kit/sg13g2_sram/gds/$master.gds
}
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set kit_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# flow installation: wire RC, extraction rules and KLayout's technology
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_script $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules
set klayout_tech $platform/sg13g2.lyt
set layer_map $platform/sg13g2.map

# corners: cell Liberty, then the SRAMs' view at the same corner
set corner_names {slow fast}
set cell_libs(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
foreach corner $corner_names {
  set corner_libs($corner) [list $cell_libs($corner)]
  foreach master $macro_masters {
    lappend corner_libs($corner) $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
}

# cells that no step may use
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# synthesis
set num_acs [expr {[info exists ::env(NUM_ACS)] ? $::env(NUM_ACS) : 64}]
set synth_period_ps 6944
set synth_driver sg13g2_buf_4
set synth_load_ff 20
# Pads, scan flops and delay cells are kept out of the technology mapping:
# ABC would take input pads for buffers, scan flops come in by scan_replace
# and delay cells by hold repair.
set synth_dont_use [concat $dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate*}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# The stock flow's area script, which in fact maps for delay, gave faster
# logic on this kit than its speed script.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# floorplan: outline from runs/floorplan_study.rst
set target_utilization 0.54
set aspect_ratio 1.4
set core_margin_x 10.08
set core_margin_y 11.34
set core_width 2489.76
set core_height 1780.38
set site CoreSite
set site_width 0.48
set row_height 3.78
set macro_halo 12.0
set macro_gap 24.0
set north_channel 200.0
set back_to_back_gap 10.0
set decoder_area 340.0
set keep_out_size 150.0
set keep_out_x_fraction 0.40
set keep_out_y_fraction 0.45
set keep_out_layers {Metal1 Metal2 Metal3 Metal4}

# Macros by row, west to east, with the orientation that faces their pins
# (R0 puts them on the south edge, MX on the north edge).
set macro_rows {
  north   {u_delay_line u_coef_store u_ring0} R0
  second  {u_ring1 u_ring2} MX
  third   {u_ring3 u_estimates} R0
  south   {u_contexts u_survivor0} MX
  decoder {u_survivor1} R0
}

# pins by edge: regions are filled in by the floorplan from the macro rows
set clock_pin clk_core
set west_pins {adc_* clk_adc rst_adc_n}
set east_decoder_pins {mac_*}
set east_middle_pins {cfg_* clk_cfg rst_cfg_n}
set south_pins {rst_core_n scan_* test_mode}

# routing
set signal_layers Metal1-Metal5
set min_signal_layer Metal2
set max_signal_layer Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# power grid
set rail_width 0.44
# Metal5 straps run midway between two rails, 14 rows apart. A strap over a
# rail blocks that rail's via stack to TopMetal1 and leaves it floating.
set metal5_width 2.2
set metal5_pitch 52.92
set metal5_offset 1.89
set top_width 4.0
set top_pitch 75.6
set top_offset 25.2
# Each SRAM supply strip region is at least 19 um tall (VDDARRAY! of the
# 64x64), so a strap of each net every 12 um crosses every region.
set macro_metal5_width 1.6
set macro_metal5_pitch 12.0
set macro_metal5_offset 2.0

# scan
set scan_chains {
  clk_core {0 1 2 3 4 5}
  clk_cfg {6}
  clk_adc {7}
}

# placement and repair
# At a target density of 0.62 the band north of u_survivor1 was full, and
# global placement pushed 45,663 um2 of the demodulator's FFT multiplier
# south of the macro, where every net between the halves went round its end
# (runs/fft_multiplier.rst). At 0.68 the multiplier stays on one side.
set place_density 0.68
# Every flop without a reset has its reset pin tied high. One tie cell for
# each pin took over 13,000 cells, so a tie serves up to eight pins.
set tie_fanout 8
set port_buffer sg13g2_buf_4
# Setup read 1.2 ns worse at global route than after the tree in the release
# run of eeed583, and repair there is slow. Placement and the tree are
# therefore repaired with a margin, which global route then spends.
set place_setup_margin 0.5
set cts_setup_margin 0.3
set setup_margin 0.1
# Repair at global route works on the worst endpoint only. A full TNS
# repair there took over ten minutes at 439 failing endpoints. Before global
# route a share of the failing endpoints is repaired.
set repair_tns 0
set cts_repair_tns 20
set place_repair_tns 100
# The block came out at 69% with a limit of 70%, and repair stopped there
# (RSZ-0025) with parasitics of the fitted wire RC.
set max_utilization 75

# Setup repair can string dozens of rebuffer cells along a side path and
# then fail on it (44 in a row on u_demod.u_fft.operand_lent at placement).
# Chained rebuffers, one driving the next, are taken out after the placement
# repair and ahead of the repair after the tree.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach term [[[$inst findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        lappend neighbours [[$term getInst] getName]
      }
    }
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      lappend neighbours [[$term getInst] getName]
    }
    foreach name $neighbours {
      if {$name ne [$inst getName] && [string match rebuffer* $name]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  return $chained
}
# Library pin of a tie cell, for repair_tie_fanout
proc tie_port {level} {
  global tie_high tie_low
  lassign [expr {$level eq "high" ? $tie_high : $tie_low}] cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  return $library/$cell/$port
}

proc read_libraries {} {
  global corner_names corner_libs
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {odb} {
  global build threads
  set_thread_count $threads
  strict_queries
  read_db $build/$odb
  read_libraries
}

# The flow reads a mode's constraints (func by default) and frees scan_enable
# and test_mode from their case analysis, so that repair builds their trees.
# Their paths only get the shift period here, with no hold check. Both are
# constant in func, and sign-off judges shift with both held at 1.
proc read_constraints {{mode func}} {
  global design rc_script
  read_sdc constraints/${design}_$mode.sdc
  set test_ports [get_ports {scan_enable test_mode}]
  unset_case_analysis $test_ports
  set_input_delay -clock clk_core 0.0 $test_ports
  set_max_delay 40.0 -from $test_ports
  set_false_path -hold -from $test_ports
  # Hold in both modes. Shift gives the clk_adc inputs a minimum delay of
  # 0.0 ns where func gives 2.0 ns, and the release run rel15 missed hold in
  # shift alone, from adc_data to the sample FIFO's capture flops (-0.177 ns
  # at slow), which the flow's repairs in func never saw.
  if {$mode eq "func"} {
    set_input_delay {*}[at_mean_arrival clk_adc] -min 0.0 [get_ports {adc_data[*] adc_valid scan_in[7]}]
  }
  source $rc_script
}

# SRAM inputs: data, address and control pins, clock pins aside
proc is_sram_input {term} {
  return [expr {[[[$term getInst] getMaster] isBlock] && [$term getIoType] eq "INPUT" &&
                [$term getNet] ne "NULL" && ![string match *CLK [[$term getMTerm] getName]]}]
}

# The driver of an SRAM input (NULL if none) and its distance from the pin
# in um
proc sram_input_driver {term} {
  lassign [$term getAvgXY] found x y
  set driver NULL
  set reach 0.0
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
      lassign [$other getAvgXY] found driver_x driver_y
      set reach [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    }
  }
  return [list $driver $reach]
}

# A buffer beside an SRAM input, 4 um outside the SRAM's edge nearest the pin
proc buffer_beside_sram_pin {term} {
  set inst [$term getInst]
  set clearance [ord::microns_to_dbu 4.0]
  lassign [$term getAvgXY] found x y
  set box [$inst getBBox]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
  insert_buffer -load_pins [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_input_buffer
}

# SRAM inputs behind far delay cells. The hold repair puts its delay cells
# beside their drivers, far from an SRAM input at times, and a
# sg13g2_dlygate4sd3_1 257 um from u_estimates A_DIN[36] gave it 0.608 ns of
# slew at sign-off's slow corner in the release run rel15, against the pin's
# limit of 0.595 ns; 66 SRAM inputs there had a delay cell over 40 um away.
# Each such input gets a buffer beside the pin, which adds delay and so
# keeps hold.
proc buffer_far_delay_cells {reach} {
  set terms {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[is_sram_input $term]} {
        lassign [sram_input_driver $term] driver distance
        if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]] &&
            $distance > $reach} {
          lappend terms $term
        }
      }
    }
  }
  foreach term $terms {
    buffer_beside_sram_pin $term
  }
  return [llength $terms]
}

proc write_stage {odb} {
  global build
  write_db $build/$odb
}

# Detailed route with rounds of diodes on what it leaves. A diode round
# reroutes only the touched nets, in 5 to 8 minutes against 26 to 60 for the
# first pass (release runs of a02ae9e and e613362). One round in the run
# of a02ae9e, with a 20% ratio margin, left net36306 at 222.94 against 200,
# so up to three rounds run, each with a wider margin, until check_antennas
# finds nothing.
proc route_with_diodes {drc_report} {
  global build
  set arguments [list -output_drc $build/$drc_report -droute_end_iter 64 -verbose 1]
  detailed_route {*}$arguments
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {20 * $round}]
    global_connect
    detailed_route {*}$arguments
  }
}

# Extraction with the kit's nominal rules, read back as SPEF, since timing
# takes extracted values only from a file. The rules are nominal, and
# sign-off scales every capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one (the C_UNIT of its SPEF, as doc/views.rst says). Each corner
# reads a copy of the nominal SPEF with that unit, as sign-off does. Trial
# t12 read -0.212 ns on the nominal extraction and -0.423 ns at sign-off;
# read so, the same block gave -0.621 ns in the flow (trial e3), which times
# with the kit's Liberty and with scan_enable and test_mode free. The caller
# defines the extraction corner, or names a database that a session of its
# own extracts.
set cap_factor(slow) 1.12
set cap_factor(fast) 0.88
proc extract_to_spef {stem {database ""}} {
  global cap_factor corner_names extraction_rules
  if {$database eq ""} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $stem.spef
  } else {
    set script [open $stem.tcl w]
    puts $script "set_thread_count $::threads"
    puts $script "read_db $database"
    puts $script "define_process_corner -ext_model_index 0 nominal"
    puts $script "extract_parasitics -ext_model_file $extraction_rules"
    puts $script "write_spef $stem.spef"
    close $script
    exec openroad -no_init -exit $stem.tcl > $stem.log 2>@1
  }
  foreach corner $corner_names {
    set unit "*C_UNIT $cap_factor($corner) PF"
    exec sed "s/^\\*C_UNIT 1 PF\$/$unit/" $stem.spef > ${stem}_$corner.spef
    if {[catch {exec grep -c -x -F $unit ${stem}_$corner.spef} count] || $count != 1} {
      error "extraction: no capacitance unit of 1 PF in $stem.spef"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# A query that matches nothing stops the stage, so that a renamed port or
# instance never leaves a constraint or a step behind.
proc strict_queries {} {
  if {[info commands ::sta::sta_warn_plain] ne ""} {
    return
  }
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
      ::sta::sta_error $id $message
    }
    ::sta::sta_warn_plain $id $message
  }
}

proc die_box {} {
  global core_margin_x core_margin_y core_width core_height
  return [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
}

proc core_box {} {
  global core_margin_x core_margin_y core_width core_height
  return [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
}

proc keep_out_box {} {
  global keep_out_size keep_out_x_fraction keep_out_y_fraction
  lassign [die_box] x0 y0 x1 y1
  set x [expr {round(($x1 * $keep_out_x_fraction - $keep_out_size / 2) * 200) / 200.0}]
  set y [expr {round(($y1 * $keep_out_y_fraction - $keep_out_size / 2) * 200) / 200.0}]
  return [list $x $y [expr {$x + $keep_out_size}] [expr {$y + $keep_out_size}]]
}

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# Lower-left corner, orientation and size of each macro. A row's first macro
# sits on the west edge, its last on the east edge, and one between follows
# the first. The decoder row stands over the east end of the south row.
proc macro_plan {} {
  global macro_rows macro_gap north_channel back_to_back_gap decoder_area site_width row_height
  lassign [core_box] x0 y0 x1 y1
  set block [ord::get_db_block]
  set plan {}
  foreach {row names orient} $macro_rows {
    set x $x0
    set edges {}
    foreach name $names {
      set inst [$block findInst $name.u_macro]
      if {$inst eq "NULL"} {
        error "no macro $name.u_macro"
      }
      set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
      set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
      if {$name eq [lindex $names end] && ([llength $names] > 1 || $row eq "decoder")} {
        set x [expr {$x1 - $width}]
      }
      switch $row {
        north {set y [expr {$y1 - $height}]}
        second {set y [expr {$north_bottom - $north_channel - $height}]}
        third {set y [expr {$second_bottom - $back_to_back_gap - $height}]}
        south {set y $y0}
        decoder {set y [snap [expr {$south_top + $decoder_area}] $y0 $row_height up]}
      }
      set x [snap $x $x0 $site_width down]
      set y [snap $y $y0 $row_height down]
      dict set plan $name [list $x $y $orient $width $height]
      lappend edges $y [expr {$y + $height}]
      set x [expr {$x + $width + $macro_gap}]
    }
    set ${row}_bottom [tcl::mathfunc::min {*}$edges]
    set ${row}_top [tcl::mathfunc::max {*}$edges]
  }
  return $plan
}

# Pins by edge, in regions cut out by the macro rows, and clk_core at the
# middle of the south edge.
proc place_io {} {
  global macro_halo west_pins east_decoder_pins east_middle_pins south_pins clock_pin
  global pin_hor_layer pin_ver_layer site_width
  set plan [macro_plan]
  foreach name [dict keys $plan] {
    lassign [dict get $plan $name] x y orient width height
    set west($name) $x
    set east($name) [expr {$x + $width}]
    set bottom($name) $y
    set top($name) [expr {$y + $height}]
  }
  set margin [expr {2 * $macro_halo}]
  set_io_pin_constraint -pin_names [get_ports $west_pins] \
    -region left:[expr {$top(u_ring1) + $margin}]-[expr {$bottom(u_delay_line) - $margin}]
  set_io_pin_constraint -pin_names [get_ports $east_decoder_pins] \
    -region right:[expr {$top(u_survivor0) + $margin}]-[expr {$bottom(u_survivor1) - $margin}]
  set_io_pin_constraint -pin_names [get_ports $east_middle_pins] \
    -region right:[expr {$top(u_survivor1) + $margin}]-[expr {$bottom(u_estimates) - $margin}]
  set_io_pin_constraint -pin_names [get_ports $south_pins] \
    -region bottom:[expr {$east(u_contexts) + $margin}]-[expr {$west(u_survivor0) - $margin}]
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  place_pin -pin_name $clock_pin -layer $pin_ver_layer -pin_size {0.2 1.0} -force_to_die_boundary \
    -location [list [snap [expr {$die_x1 / 2}] 0 $site_width down] 0]
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2
}

# Macros are fixed, inside the core, on the manufacturing grid, apart from
# each other, and R0 or MX so that the Metal5 straps cross their supply strips.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[$block getTech] getManufacturingGrid]
  lassign [lmap value [core_box] {expr {round($value * 1000)}}] x0 y0 x1 y1
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners left bottom right top
    if {![$inst isFixed]} {
      lappend failures "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "$name is [$inst getOrient]"
    }
    if {$left < $x0 || $bottom < $y0 || $right > $x1 || $top > $y1} {
      lappend failures "$name leaves the core"
    }
    if {$left % $grid || $bottom % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    dict for {other box} $boxes {
      lassign $box other_left other_bottom other_right other_top
      if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
        lappend failures "$name overlaps $other"
      }
    }
    dict set boxes $name $corners
  }
  if {[dict size $boxes] == 0} {
    lappend failures "no macro found"
  }
  if {[llength $failures]} {
    error "macro placement: [join $failures {; }]"
  }
  puts "macros: [dict size $boxes] placed legally"
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Setup at the slow corner and hold at the fast one
proc slack_summary {} {
  return [format "slack: setup WNS %.3f ns TNS %.1f ns (slow), hold WNS %.3f ns TNS %.1f ns (fast)" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
}
