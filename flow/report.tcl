# Reports of the placed design: timing, area and a picture
source flow/settings.tcl
read_stage place_detail.odb
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# setup at the slow corner, hold at the fast one
set file [open $reports/slack.txt w]
puts $file [slack_summary]
close $file
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/setup_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
  -format end > $reports/hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# area and cell counts
set block [ord::get_db_block]
set counts [dict create]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set file [open $reports/area.txt w]
puts $file [format "area: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area $core_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $file
set file [open $reports/cells.txt w]
foreach name [lsort [dict keys $counts]] {
  puts $file [format "%-36s %6d" $name [dict get $counts $name]]
}
close $file
exec cat $reports/slack.txt $reports/area.txt >@ stdout

# picture of the placed block
if {[info exists ::env(IMAGE)]} {
  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
}
