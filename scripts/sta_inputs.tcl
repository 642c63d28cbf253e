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
# the flow's own corner views and constraints
source flow/settings.tcl
set corner $::env(CORNER)
if {$corner ni $corner_names} {
  error "sta_inputs: CORNER is one of $corner_names, not $corner"
}
set cell_lib [dict get [list \
  kit $cell_libs($corner) \
  platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $cell_libs($corner)]] $::env(LIB)]
if {$::env(SDC) ni {flow plain}} {
  error "sta_inputs: SDC is flow or plain, not $::env(SDC)"
}
set_thread_count 2
read_liberty $cell_lib
# the kit's SRAM views, as the flow reads them (at -55 C for the fast corner)
foreach lib [lrange $corner_libs($corner) 1 end] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
if {$::env(SDC) eq "flow"} {
  read_constraints func
} else {
  read_sdc constraints/${design}_func.sdc
}
puts [format "sta_inputs: CORNER=%s LIB=%s SDC=%s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns" \
  $::env(CORNER) $::env(LIB) $::env(SDC) [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
