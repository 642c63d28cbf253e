# Floorplan: die, tracks, macros, keep-out and pins
source flow/settings.tcl
set_thread_count $threads
strict_queries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# die and rows
initialize_floorplan -die_area [die_box] -core_area [core_box] -site $site

# Signal layers get tracks on the cells' pin grid, 0.48 um in x and 0.42 um
# in y. The pitches of the technology LEF alone miss it on half the layers.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Synthesis buffers go. The shared tie cells are split once the cells have
# a place.
remove_buffers

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [macro_plan]
dict for {name place} $plan {
  lassign $place x y orient width height
  place_macro -macro_name $name.u_macro -location [list $x $y] -orientation $orient -exact
  [$block findInst $name.u_macro] setPlacementStatus FIRM
  odb::dbBlockage_create $block \
    [expr {round(($x - $macro_halo) * $dbu)}] [expr {round(($y - $macro_halo) * $dbu)}] \
    [expr {round(($x + $width + $macro_halo) * $dbu)}] [expr {round(($y + $height + $macro_halo) * $dbu)}]
}

# keep-out for the process and temperature monitor
set keep_out [lmap value [keep_out_box] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keep_out
foreach layer $keep_out_layers {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keep_out
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cut_rows sees only the macros. The rows are split round the keep-out by
# hand, so that no rail or cell lands in it. They stop a row short of it,
# since the grid drops a rail that touches the Metal1 obstruction.
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
set clearance [expr {round($row_height * $dbu)}]
set keep_x0 [expr {$keep_x0 - $clearance}]
set keep_y0 [expr {$keep_y0 - $clearance}]
set keep_x1 [expr {$keep_x1 + $clearance}]
set keep_y1 [expr {$keep_y1 + $clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  set row_site [$row getSite]
  set step [$row_site getWidth]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  set row_end [expr {$row_x + [$row getSiteCount] * $step}]
  odb::dbRow_destroy $row
  set sites [expr {($keep_x0 - $row_x) / $step}]
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $sites $step
  }
  set east_x [expr {$row_x + (($keep_x1 - $row_x + $step - 1) / $step) * $step}]
  set sites [expr {($row_end - $east_x) / $step}]
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $sites $step
  }
}

# pins
place_io

# constraints: every endpoint timed, every port with a delay
if {![check_setup -verbose]} {
  error "constraints are incomplete"
}
write_stage floorplan.odb
