# Clock tree and register measurements for scripts/power_breakdown.py
source flow/settings.tcl
foreach name {SIGNOFF OUT SESSION} {
  if {![info exists ::env($name)]} {
    error "power_breakdown: $name is not set"
  }
}
set signoff $::env(SIGNOFF)
set out $::env(OUT)
set session $::env(SESSION)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final.odb"}]
set slew_limit 0.2
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_thread_count $threads

proc need {path} {
  if {![file exists $path]} {
    error "power_breakdown: no file $path"
  }
  return $path
}

# inputs of sign-off's power check, or the slow corner
if {$session eq "typical"} {
  read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach lib [lsort [glob -nocomplain $signoff/power/macro*.lib]] {
    read_liberty $lib
  }
  set spef [need $signoff/parasitics/typ_1p20V_25C.spef]
} elseif {$session eq "slow"} {
  foreach lib $corner_libs(slow) {
    read_liberty [need $lib]
  }
  set spef [need $signoff/parasitics/slow_1p08V_125C.spef]
} else {
  error "power_breakdown: unknown session $session"
}
read_db [need $database]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source [need $signoff/power/ports.sdc]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
      lappend loads $term
    }
  }
  return $loads
}

# Routed length from the wire's paths. A via keeps its point, and a
# junction or a new path starts again from its own first point.
proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
        $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($length) / $dbu}]
}

# Clock tree cells and clock sinks, from the clock ports through buffers,
# inverters and the CLK pins of clock gates
set tree {}
set sinks {}
set queue {}
foreach port {clk_core clk_cfg clk_adc} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "power_breakdown: no port $port"
  }
  lappend queue [list [$term getNet] $port none]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net port region
  foreach term [input_loads $net] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set gate [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK"}]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $gate} {
      set inner $region
      if {$gate && [regexp {^u_cg_(\w+)\.u_cell$} [$inst getName] -> name]} {
        set inner $name
      }
      lappend tree [list $inst $port $inner]
      lappend queue [list [output_net $inst] $port $inner]
    } else {
      lappend sinks [list $term $port $region]
    }
  }
}
puts "power_breakdown: [llength $tree] clock tree cells, [llength $sinks] clock sinks"

proc sta_net {net} {
  return [sta::find_net [$net getName]]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach term [input_loads $net] {
    set worst [expr {max($worst, [get_property [sta::find_pin [pin_name $term]] slew_max])}]
  }
  return $worst
}

proc tree_buffers {} {
  global tree
  set buffers {}
  foreach item $tree {
    set inst [lindex $item 0]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc tree_slew {} {
  set worst 0.0
  foreach inst [tree_buffers] {
    set worst [expr {max($worst, [worst_load_slew [output_net $inst]])}]
  }
  return $worst
}

proc clock_pin_slew {} {
  global sinks
  set worst 0.0
  foreach item $sinks {
    set worst [expr {max($worst, [get_property [sta::find_pin [pin_name [lindex $item 0]]] slew_max])}]
  }
  return $worst
}

if {$session eq "slow"} {
  # Each clock buffer alone takes every smaller size, and the worst slew at
  # its loads is read. The smallest size within the limit is the choice.
  set table [open $out/slow_slews.tsv w]
  puts $table "instance\tcell\tslew_ns\tslew_buf_2_ns\tslew_buf_4_ns\tslew_buf_8_ns\tchoice"
  set choices [dict create]
  set original [dict create]
  foreach inst [tree_buffers] {
    set name [$inst getName]
    set present [[$inst getMaster] getName]
    set net [output_net $inst]
    set slews [dict create $present [worst_load_slew $net]]
    foreach size [lrange $sizes 0 [expr {[lsearch $sizes $present] - 1}]] {
      replace_cell $name $size
      dict set slews $size [worst_load_slew $net]
    }
    replace_cell $name $present
    set choice $present
    foreach size $sizes {
      if {[dict exists $slews $size] && [dict get $slews $size] <= $slew_limit} {
        set choice $size
        break
      }
    }
    if {$choice ne $present} {
      dict set choices $name $choice
      dict set original $name $present
    }
    set row [list $name $present [format %.4f [dict get $slews $present]]]
    foreach size [lrange $sizes 0 2] {
      lappend row [expr {[dict exists $slews $size] && $size ne $present ? [format %.4f [dict get $slews $size]] : ""}]
    }
    puts $table [join [concat $row $choice] \t]
  }
  close $table

  # All choices at once. A slower edge also slows the next stage, so a
  # buffer whose loads then see more than the limit goes back up a size, in
  # passes, until none does.
  set summary [open $out/slow_summary.tsv w]
  puts $summary "limit_ns\t$slew_limit"
  puts $summary "tree_slew_before_ns\t[format %.4f [tree_slew]]"
  puts $summary "clock_pin_slew_before_ns\t[format %.4f [clock_pin_slew]]"
  puts $summary "alone\t[dict size $choices]"
  dict for {name size} $choices {
    replace_cell $name $size
  }
  for {set pass 1} {$pass <= 8} {incr pass} {
    set raised 0
    dict for {name size} $choices {
      set inst [$block findInst $name]
      if {[worst_load_slew [output_net $inst]] > $slew_limit} {
        set size [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        replace_cell $name $size
        dict set choices $name $size
        incr raised
      }
    }
    puts "power_breakdown: pass $pass, $raised buffers raised a size"
    if {$raised == 0} {
      break
    }
  }
  set table [open $out/slow_choices.tsv w]
  puts $table "instance\tcell\tchoice\tslew_ns"
  set resized 0
  foreach inst [tree_buffers] {
    set name [$inst getName]
    set size [[$inst getMaster] getName]
    set present [expr {[dict exists $original $name] ? [dict get $original $name] : $size}]
    puts $table [join [list $name $present $size [format %.4f [worst_load_slew [output_net $inst]]]] \t]
    incr resized [expr {$size ne $present}]
  }
  close $table
  puts $summary "resized\t$resized"
  puts $summary "tree_slew_after_ns\t[format %.4f [tree_slew]]"
  puts $summary "clock_pin_slew_after_ns\t[format %.4f [clock_pin_slew]]"
  close $summary
  puts "power_breakdown: slow session done, $resized buffers resized"
  exit 0
}

# Typical session: sign-off's pin activities
namespace eval ::so {}
source [need $signoff/activity/activity.tcl]

set table [open $out/tree.tsv w]
puts $table "instance\tcell\tport\tregion\tinput_net\toutput_net\tpin_cap_f\twire_cap_f\twire_um\tloads"
foreach item $tree {
  lassign $item inst port region
  set net [output_net $inst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set input [$input getNet]
  set sta_net [sta_net $net]
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] $port $region [$input getName] [$net getName] \
    [$sta_net pin_capacitance $scene max] [$sta_net wire_capacitance $scene max] [format %.2f [wire_length $net]] \
    [join [lmap term [input_loads $net] {pin_name $term}] ,]] \t]
}
close $table

set table [open $out/sinks.tsv w]
puts $table "pin\tcell\tport\tregion\tdriver\tpin_cap_f"
foreach item $sinks {
  lassign $item term port region
  set driver ""
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  set lib_pin [get_lib_pins -quiet */[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]]
  set cap [expr {[llength $lib_pin] ? [get_property [lindex $lib_pin 0] capacitance] * 1e-12 : 0.0}]
  puts $table [join [list [pin_name $term] [[[$term getInst] getMaster] getName] $port $region $driver $cap] \t]
}
close $table

# Resizing: the slow session's choices all at once, and every clock cell
# and sink measured before and after
set choices {}
set file [open [need $out/slow_choices.tsv]]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "power_breakdown: unparsed line in slow_choices.tsv: $line"
  }
  if {[lindex $fields 2] ne [lindex $fields 1]} {
    lappend choices [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
  }
}
close $file
set measured [concat [lmap item $tree {[lindex $item 0] getName}] \
  [lsort -unique [lmap item $sinks {[[lindex $item 0] getInst] getName}]]]
foreach name $measured {
  set before($name) [sta::instance_power [sta::find_instance $name] $scene]
}
set total_before [lindex [sta::design_power $scene] 3]
foreach {name present size} $choices {
  replace_cell $name $size
}
set total_after [lindex [sta::design_power $scene] 3]
set table [open $out/resized.tsv w]
puts $table "instance\tinternal_before_w\tswitching_before_w\tinternal_after_w\tswitching_after_w"
foreach name $measured {
  set after [sta::instance_power [sta::find_instance $name] $scene]
  puts $table [join [list $name {*}[lrange $before($name) 0 1] {*}[lrange $after 0 1]] \t]
}
close $table
set clock_pin_slew [clock_pin_slew]
foreach {name present size} $choices {
  replace_cell $name $present
}
set summary [open $out/typical_summary.tsv w]
puts $summary "clock_pin_slew_ns\t[format %.4f [clock_pin_slew]]"
puts $summary "total_before_w\t$total_before"
puts $summary "total_resized_w\t$total_after"
puts $summary "clock_pin_slew_resized_ns\t[format %.4f $clock_pin_slew]"

# Clock-pin power: each register and SRAM with every pin but its clock
# held still, at the duty it had
set still [open $out/still.tsv w]
puts $still "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set registers {}
set clock_pins {}
foreach item $sinks {
  set term [lindex $item 0]
  dict set clock_pins [pin_name $term] 1
  if {[[[$term getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    lappend registers [[$term getInst] getName]
  }
}
set registers [lsort -unique $registers]
foreach name $registers {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND} || [dict exists $clock_pins [pin_name $term]]} {
      continue
    }
    set pin [sta::find_pin [pin_name $term]]
    if {$pin eq "NULL"} {
      continue
    }
    set key [string map {/ .} [get_full_name $pin]]
    set duty [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 1] : 0.5}]
    sta::set_power_pin_activity $pin 0 $duty
  }
}
foreach name $registers {
  set inst [sta::find_instance $name]
  puts $still [join [list $name [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $still
puts $summary "total_still_w\t[lindex [sta::design_power $scene] 3]"
close $summary
puts "power_breakdown: typical session done"
