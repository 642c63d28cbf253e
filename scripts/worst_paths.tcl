# Diagnostic, not a check: the worst setup paths of a routed block at one
# corner with the kit's cell Liberty, one path to each endpoint, written as
# JSON for scripts/worst_paths.py to group by unit and cause.
#   CORNER=slow DB=build/caloocan_rx/final.odb SPEF=build/caloocan_rx/final_slow.spef \
#     COUNT=200 MODE=func OUT=paths.json openroad -no_init -exit scripts/worst_paths.tcl
foreach name {CORNER DB SPEF COUNT MODE OUT} {
  if {![info exists ::env($name)]} {
    error "worst_paths: $name is not set"
  }
}
source flow/settings.tcl
set corner $::env(CORNER)
if {$corner ni $corner_names} {
  error "worst_paths: CORNER is one of $corner_names, not $corner"
}
set_thread_count 4
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
# the mode's constraints as sign-off reads them
read_sdc constraints/${design}_$::env(MODE).sdc
puts [format "worst_paths: %s %s setup WNS %.3f ns TNS %.3f ns" $corner $::env(MODE) \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_checks -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 \
  -fields {slew cap fanout} -format json > $::env(OUT)
