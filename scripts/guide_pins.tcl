# Diagnostic, not a check: counts the signal nets whose stored global-route
# guides miss a pin, by the pin's centre and by its bounding box.
# DB names the database, OUT a file for the nets found (runs/eco.rst).
#   DB=build/caloocan_rx/route_detail.odb OUT=guides.txt openroad -no_init -exit scripts/guide_pins.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set nets 0
set by_centre 0
set by_box 0
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  set boxes [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if {$boxes eq {}} {
    error "net [$net getName] has no guides"
  }
  set centre_missed {}
  set box_missed {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "pin [[$term getInst] getName]/[[$term getMTerm] getName] has no shape"
    }
    set pin [$term getBBox]
    set centre_hit 0
    set box_hit 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set centre_hit 1
      }
      if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
        set box_hit 1
      }
    }
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    if {!$centre_hit} {
      lappend centre_missed $name
    }
    if {!$box_hit} {
      lappend box_missed $name
    }
  }
  if {$centre_missed ne {}} {
    incr by_centre
    puts $out "centre [$net getName] $centre_missed"
  }
  if {$box_missed ne {}} {
    incr by_box
    puts $out "box [$net getName] $box_missed"
  }
}
close $out
puts "guides: $nets nets, $by_centre with a pin centre outside every guide, $by_box with a pin box outside every guide"
