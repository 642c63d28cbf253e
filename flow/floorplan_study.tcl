# Floorplan study: core size from the synthesized area, and the macro rows in it
source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design

# The floorplan removes the synthesis buffers, and placement gives every
# eight tied pins a tie cell of their own.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers

# areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set tie_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match sg13g2_tie* [$master getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set pins [expr {[llength [[$term getNet] getITerms]] - 1}]
        }
      }
      set ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
      incr tie_count $ties
      incr cell_count [expr {$ties - 1}]
      set cell_area [expr {$cell_area + ($ties - 1) * $area}]
    }
  }
}

# core at the target utilization and aspect ratio
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set width [expr {sqrt($core_area * $aspect_ratio)}]
set core_width [snap $width 0 $site_width up]
set core_height [snap [expr {$core_area / $core_width}] 0 $row_height up]
lassign [die_box] die_x0 die_y0 die_x1 die_y1

puts "study: NUM_ACS $num_acs"
puts [format "study: cells %d (%d of them ties, %d synthesis buffers removed), cell area %.0f um2, macro area %.0f um2" \
  $cell_count $tie_count [expr {$buffers_before - [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]}] \
  $cell_area $macro_area]
puts [format "study: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
  $core_width $core_height $die_x1 $die_y1 [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro rows: inside the core, apart, and clear of the keep-out by a halo
lassign [core_box] x0 y0 x1 y1
set plan [macro_plan]
set failures 0
set names [dict keys $plan]
foreach name $names {
  lassign [dict get $plan $name] x y orient w h
  puts [format "study: %-13s %-2s at (%7.2f, %7.2f) to (%7.2f, %7.2f)" $name $orient $x $y [expr {$x + $w}] [expr {$y + $h}]]
  if {$x < $x0 || $y < $y0 || $x + $w > $x1 + 1e-3 || $y + $h > $y1 + 1e-3} {
    puts "study: FAIL $name leaves the core"
    incr failures
  }
  lassign [keep_out_box] kx0 ky0 kx1 ky1
  if {$x - $macro_halo < $kx1 && $kx0 < $x + $w + $macro_halo && $y - $macro_halo < $ky1 && $ky0 < $y + $h + $macro_halo} {
    puts "study: FAIL $name is within a halo of the keep-out"
    incr failures
  }
  foreach other [lrange $names [expr {[lsearch $names $name] + 1}] end] {
    lassign [dict get $plan $other] ox oy orient ow oh
    set space [expr {max($ox - $x - $w, $x - $ox - $ow, $oy - $y - $h, $y - $oy - $oh)}]
    if {$space < $back_to_back_gap - 1e-3} {
      puts "study: FAIL $name and $other are [format %.2f $space] um apart"
      incr failures
    }
  }
}

# channels that the plan asks for
set survivor0 [dict get $plan u_survivor0]
set survivor1 [dict get $plan u_survivor1]
set decoder_gap [expr {[lindex $survivor1 1] - [lindex $survivor0 1] - [lindex $survivor0 4]}]
set ring0 [dict get $plan u_ring0]
set ring1 [dict get $plan u_ring1]
set channel [expr {[lindex $ring0 1] - [lindex $ring1 1] - [lindex $ring1 4]}]
set third [dict get $plan u_ring3]
set middle [expr {[lindex $third 1] - [lindex $survivor1 1] - [lindex $survivor1 4]}]
puts [format "study: north channel %.1f um, middle band %.1f um at the east end, decoder area %.1f um" \
  $channel $middle $decoder_gap]
if {$decoder_gap < 330} {
  puts "study: FAIL decoder area under 330 um"
  incr failures
}
set clock_x [expr {$die_x1 / 2}]
set contexts [dict get $plan u_contexts]
if {[lindex $contexts 0] + [lindex $contexts 3] > $clock_x || [lindex $survivor0 0] < $clock_x} {
  puts "study: FAIL the clock pin is not between u_contexts and u_survivor0"
  incr failures
}
puts "study: [expr {$failures ? "$failures failures" : "every row fits"}]"
