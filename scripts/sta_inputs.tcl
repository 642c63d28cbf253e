# Diagnostic, not a check: setup and hold in func at one corner (CORNER, slow
# or fast) of a routed block, with one of the flow's timing inputs changed at
# a time against sign-off's.
# LIB is "kit" (the kit's cell Liberty, which the flow reads) or "platform"
# (the flow installation's copy, which sign-off reads); SDC is "flow" (the
# mode's constraints with scan_enable and test_mode freed, as
# flow/settings.tcl's read_constraints does) or "plain" (the mode's
# constraints as sign-off reads them). DB names the routed database and SPEF
# sign-off's extraction of it at that corner (runs/sta_inputs.rst).
#   CORNER=slow LIB=kit SDC=flow DB=build/caloocan_rx/final.odb \
#     SPEF=build/signoff/caloocan_rx/parasitics/slow_1p08V_125C.spef \
#     openroad -no_init -exit scripts/sta_inputs.tcl
foreach name {CORNER LIB SDC DB SPEF PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "sta_inputs: $name is not set"
  }
}
# the kit's SRAM views at the fast corner are at -55 C, as flow/settings.tcl reads them
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(CORNER)]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $::env(CORNER)]
set cell_lib [dict get [list \
  kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
  platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib] $::env(LIB)]
if {$::env(SDC) ni {flow plain}} {
  error "sta_inputs: SDC is flow or plain, not $::env(SDC)"
}
set_thread_count 2
read_liberty $cell_lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/caloocan_rx_func.sdc
if {$::env(SDC) eq "flow"} {
  set test_ports [get_ports {scan_enable test_mode}]
  unset_case_analysis $test_ports
  set_input_delay -clock clk_core 0.0 $test_ports
  set_max_delay 40.0 -from $test_ports
  set_false_path -hold -from $test_ports
}
puts [format "sta_inputs: CORNER=%s LIB=%s SDC=%s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns" \
  $::env(CORNER) $::env(LIB) $::env(SDC) [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
