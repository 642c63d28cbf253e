# Final timing of one mode (MODE, func or shift) on the final extraction
source flow/settings.tcl
read_stage final.odb
set ::clock_tree_built 1
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "report_final: MODE is func or shift, not $mode"
}
read_constraints $mode
foreach corner $corner_names {
  read_spef -corner $corner $build/final_$corner.spef
}
puts "final $mode: [slack_summary]"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
