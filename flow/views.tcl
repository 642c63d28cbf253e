# Hand-off views of the finished block, one step a session (STEP, CORNER, MODE)
source flow/settings.tcl

set step $::env(STEP)
set views $build/views
set work $build/views_work
file mkdir $views $work

proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      error "views: $path is missing"
    }
  }
}

proc env_choice {name choices} {
  if {![info exists ::env($name)] || $::env($name) ni $choices} {
    error "views: $name must be one of $choices"
  }
  return $::env($name)
}

# the final database with one corner's Liberty and nothing else
proc read_corner {corner} {
  global build threads corner_libs
  require $build/final.odb
  set_thread_count $threads
  strict_queries
  read_db $build/final.odb
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Worst slack in ns, overall and on paths from inputs and to outputs. Port
# paths under set_max_delay or set_min_delay are kept apart from the clocked
# ones.
proc slack_record {} {
  set record [list setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]]
  foreach option {-from -to} ports [list [all_inputs] [all_outputs]] name {inputs outputs} {
    foreach end [find_timing_paths $option $ports -path_delay min_max -group_path_count 1] {
      set side [$end min_max]
      set key [expr {[$end is_path_delay] ? "${side}_delay" : [dict get {max setup min hold} $side]}]_$name
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $record $key] || $slack < [dict get $record $key]} {
        dict set record $key $slack
      }
    }
  }
  return $record
}

# The project's constraints of one mode on the extracted block: the clock
# arrivals at the register that each port budget counts from, and its slack
proc record_arrivals {mode corner} {
  global design work
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  report_parasitic_annotation
  set clocks {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pin [lindex [at_mean_arrival $clock] end]
    dict set clocks $clock [list register [get_full_name $pin] \
      early [format %.3f [get_property $pin arrival_min_rise]] \
      late [format %.3f [get_property $pin arrival_max_rise]]]
    puts "arrival: $mode $corner $clock [dict get $clocks $clock]"
  }
  set record [open $work/arrival_${mode}_$corner.tcl w]
  puts $record [list dict set arrival $mode $corner $clocks]
  puts $record [list dict set slack $mode $corner [slack_record]]
  close $record
}

# Obstruction and pin shapes of a LEF abstract that cut into the keep-out, by
# layer. Metal1 to Metal4 must be open there.
proc check_keep_out {lef} {
  global keep_out_layers
  require $lef
  lassign [keep_out_box] kx0 ky0 kx1 ky1
  set crossing {}
  set section ""
  set layer ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {set section [list pin [lindex $words 1]]}
      OBS {set section obstruction}
      END {
        if {[llength $words] == 1 ? $section eq "obstruction" : $section eq [list pin [lindex $words 1]]} {
          set section ""
        }
      }
      LAYER {set layer [lindex $words 1]}
      RECT - POLYGON {
        if {$section eq ""} {
          continue
        }
        set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}]
        if {[lindex $words 1] eq "MASK"} {
          set numbers [lrange $numbers 1 end]
        }
        set xs {}
        set ys {}
        foreach {x y} $numbers {
          lappend xs $x
          lappend ys $y
        }
        if {[tcl::mathfunc::min {*}$xs] < $kx1 && [tcl::mathfunc::max {*}$xs] > $kx0 \
          && [tcl::mathfunc::min {*}$ys] < $ky1 && [tcl::mathfunc::max {*}$ys] > $ky0} {
          dict lappend crossing $layer $section
        }
      }
    }
  }
  close $file

  set found {}
  foreach layer [lsort [dict keys $crossing]] {
    set shapes [dict get $crossing $layer]
    set detail "[llength [lsearch -all -exact $shapes obstruction]] obstruction shapes"
    set pins [lsort -unique [lmap shape [lsearch -all -inline -glob $shapes {pin *}] {lindex $shape 1}]]
    if {[llength $pins]} {
      append detail ", pins [join $pins { }]"
    }
    lappend found "$layer ($detail)"
  }
  puts "keep-out: [keep_out_box] um, crossed in $lef by [expr {[llength $found] ? [join $found {, }] : {nothing}}]"
  set blocked [lmap layer $keep_out_layers {expr {[dict exists $crossing $layer] ? $layer : [continue]}}]
  if {[llength $blocked]} {
    error "keep-out: $lef closes the monitor's area on [join $blocked { }]"
  }
  puts "keep-out: open on [join $keep_out_layers { }]"
}

# Stand-alone SDC of one mode. The project's files run in a child
# interpreter in which each SDC command writes itself out, with variables and
# query results in place. A port budget that counts from the mean register
# clock arrival gets the arrival of sign-off's reference register folded in,
# so that the file needs neither sign-off's helper nor a pin inside the block.
namespace eval standalone {
  variable queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_gating_check set_propagated_clock set_case_analysis set_driving_cell
    set_load set_input_transition set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_sense group_path
  }
  variable lines {}
  variable sources {}
  variable arrivals {}

  proc query {command args} {
    return [list "\x01[list $command {*}$args]"]
  }

  # a query result as a bracketed command, anything else as a list element
  proc word {value} {
    if {![catch {llength $value} count] && $count > 0 \
      && [llength [lsearch -all -not -glob $value "\x01*"]] == 0} {
      set calls [lmap element $value {string cat \[ [string range $element 1 end] \]}]
      return [expr {$count == 1 ? [lindex $calls 0] : "\[concat [join $calls]\]"}]
    }
    return [list $value]
  }

  proc emit {command args} {
    variable lines
    lappend lines [join [concat [list $command] [lmap arg $args {word $arg}]]]
  }

  proc mean_arrival {clock} {
    variable arrivals
    if {![dict exists $arrivals $clock]} {
      error "no clock arrival recorded for $clock"
    }
    return [list -clock $clock -mean_arrival_of $clock]
  }

  # The project's SDC times a port from its reference register's clock pin,
  # at the late arrival there for -max and the early one for -min, inputs
  # and outputs alike. Setup is judged at the slow corner and hold at the
  # fast one, so -max takes the slow corner's arrival and -min the fast
  # corner's.
  proc port_delay {kind args} {
    variable arrivals
    set command set_${kind}_delay
    set index [lsearch -exact $args -mean_arrival_of]
    if {$index < 0} {
      emit $command {*}$args
      return
    }
    set clock [lindex $args $index+1]
    set args [lreplace $args $index $index+1]
    set sides {}
    set options {}
    set rest {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      switch -glob -- $arg {
        -max - -min {lappend sides [string range $arg 1 end]}
        -clock {lappend options $arg [lindex $args [incr i]]}
        -reference_pin {error "$command: -reference_pin beside a mean arrival"}
        -* {lappend options $arg}
        default {lappend rest $arg}
      }
    }
    if {[llength $rest] != 2} {
      error "$command: expected a delay and ports, got $rest"
    }
    lassign $rest delay ports
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      lassign [dict get {max {slow late} min {fast early}} $side] corner edge
      set arrival [dict get $arrivals $clock $corner $edge]
      set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      emit $command {*}$options -$side [format %.3f $value] $ports
    }
  }

  proc source_file {child path} {
    variable lines
    variable arrivals
    set path [file normalize $path]
    if {[file dirname $path] eq [file normalize constraints]} {
      run_file $child $path
      return
    }
    if {![string match */signoff/sdc.tcl $path]} {
      error "$path is neither a project constraint file nor sign-off's SDC helper"
    }
    lappend lines \
      "# Each budget below holds the clock arrival, at this layout, of the register" \
      "# nearest its clock's mean arrival: added to input delays and taken from" \
      "# output delays, the slow corner's late arrival for -max and the fast" \
      "# corner's early arrival for -min (ns)." \
      [format "#   %-9s %-6s %-6s %-6s %s" clock corner early late register]
    dict for {clock corners} $arrivals {
      dict for {corner values} $corners {
        lappend lines [format "#   %-9s %-6s %-6.3f %-6.3f %s" $clock $corner \
          [dict get $values early] [dict get $values late] [dict get $values register]]
      }
    }
  }

  proc run_file {child path} {
    variable lines
    variable sources
    lappend sources $path
    set file [open $path]
    set text [read $file]
    close $file
    set outer [$child eval {info script}]
    $child eval [list info script $path]
    set chunk ""
    foreach line [split $text \n] {
      if {$chunk eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend lines [string trimright $line]
        continue
      }
      append chunk $line \n
      if {[info complete $chunk]} {
        $child eval $chunk
        set chunk ""
      }
    }
    if {$chunk ne ""} {
      error "$path ends inside a command"
    }
    $child eval [list info script $outer]
  }
}

proc write_standalone_sdc {mode arrivals path} {
  global design build
  set standalone::lines {}
  set standalone::sources {}
  set standalone::arrivals $arrivals
  set child [interp create]
  $child eval {set ::clock_tree_built 1}
  $child eval {rename source {}}
  interp alias $child source {} standalone::source_file $child
  foreach command $standalone::queries {
    interp alias $child $command {} standalone::query $command
  }
  foreach command $standalone::commands {
    interp alias $child $command {} standalone::emit $command
  }
  interp alias $child set_input_delay {} standalone::port_delay input
  interp alias $child set_output_delay {} standalone::port_delay output
  interp alias $child at_mean_arrival {} standalone::mean_arrival
  standalone::run_file $child [file normalize constraints/${design}_$mode.sdc]
  interp delete $child

  set root [file normalize .]
  set files [lmap source $standalone::sources {string range $source [string length $root/] end}]
  set lines [linsert $standalone::lines 1 \
    "# Generated by flow/views.tcl from [join $files { and }] for $build/final.odb; do not edit"]
  set text [regsub -all {\n{3,}} [string trim [join $lines \n]] \n\n]
  foreach line [split $text \n] {
    if {![string match #* $line] \
      && [regexp {\$|\msource\M|at_mean_arrival|mean_clock_arrival|-mean_arrival_of|-reference_pin} $line]} {
      error "sdc: $path is not stand-alone: $line"
    }
  }
  set file [open $path w]
  puts $file $text
  close $file
  puts "sdc: $mode written to $path"
}

# Slack of the stand-alone SDC against the project's record for the same
# mode and corner. Setup at the slow corner and hold at the fast one must
# agree within 5 ps. The other side is only shown, since a single number
# cannot hold both corners' clock arrivals, and so are port paths under
# set_max_delay -ignore_clock_latency: that ignores the reference register's
# arrival at an output, but not the arrival folded into its output delay.
proc compare_slack {mode corner} {
  global work
  source $work/arrival_${mode}_$corner.tcl
  set project [dict get $slack $mode $corner]
  set standalone [slack_record]
  set judged [dict get {slow {setup_wns setup_inputs setup_outputs} fast {hold_wns hold_inputs hold_outputs}} $corner]
  set failures {}
  foreach key [lsort -unique [concat [dict keys $project] [dict keys $standalone]]] {
    set values {}
    foreach record [list $project $standalone] {
      lappend values [if {[dict exists $record $key]} {format %.3f [dict get $record $key]} {string cat none}]
    }
    set note ""
    if {$key in $judged} {
      set note judged
      if {"none" in $values || abs([tcl::mathop::- {*}$values]) > 0.005} {
        lappend failures $key
        set note "judged, FAIL"
      }
    }
    puts [format "compare: %s %s %-17s %8s ns with the project's SDC, %8s ns stand-alone %s" \
      $mode $corner $key {*}$values $note]
  }
  if {[llength $failures]} {
    error "compare: the stand-alone $mode SDC differs from the project's at $corner in [join $failures {, }]"
  }
}

switch $step {
  abstract {
    require $build/final.odb
    read_db $build/final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The keep-out's own obstructions go, or the abstract would close it on
    # Metal1 to Metal4 for the chip as well. The database is not written back.
    set keep_out [lmap value [keep_out_box] {expr {round($value * $dbu)}}]
    set removed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keep_out && $layer in $keep_out_layers} {
        odb::dbObstruction_destroy $obstruction
        lappend removed $layer
      }
    }
    if {[lsort $removed] ne [lsort $keep_out_layers]} {
      error "abstract: keep-out obstructions on [join $removed { }], expected on $keep_out_layers"
    }

    write_abstract_lef $views/$design.lef
    check_keep_out $views/$design.lef

    # supply straps over the keep-out
    lassign $keep_out kx0 ky0 kx1 ky1
    set straps {}
    foreach net [$block getNets] {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
            dict lappend straps [[$box getTechLayer] getName] [$net getName]
          }
        }
      }
    }
    dict for {layer nets} $straps {
      set counts [lmap net [lsort -unique $nets] {string cat $net " " [llength [lsearch -all -exact $nets $net]]}]
      puts "keep-out: supply straps on $layer: [join $counts {, }]"
    }
  }

  keep_out {
    check_keep_out $::env(LEF)
  }

  netlist {
    require $build/final.odb
    read_db $build/final.odb
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/${design}_pg.v
  }

  spef {
    # the corner's SPEF, then the project's func constraints on it
    set corner [env_choice CORNER $corner_names]
    require constraints/${design}_func.sdc
    read_corner $corner

    # Extraction as in flow/finish.tcl, with the kit's copy of the same rules.
    # They are nominal only, so the slow and fast SPEF scale every capacitance
    # by cap_factor, 1.12 and 0.88, as sign-off does.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $kit_extraction_rules
    adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
    record_arrivals func $corner
  }

  arrival {
    set corner [env_choice CORNER $corner_names]
    set mode [env_choice MODE {func shift}]
    require $views/${design}_$corner.spef constraints/${design}_$mode.sdc
    read_corner $corner
    read_spef $views/${design}_$corner.spef
    record_arrivals $mode $corner
  }

  sdc {
    foreach mode {func shift} {
      set arrivals {}
      foreach corner $corner_names {
        require $work/arrival_${mode}_$corner.tcl
        source $work/arrival_${mode}_$corner.tcl
        dict for {clock values} [dict get $arrival $mode $corner] {
          dict set arrivals $clock $corner $values
        }
      }
      write_standalone_sdc $mode $arrivals $views/${design}_$mode.sdc
    }
  }

  model {
    # Liberty model of func at one corner, in a session with only that corner
    # and mode. Its constraints are the stand-alone SDC less
    # set_driving_cell, since write_timing_model counts the clock port's
    # driver into every arc. With the drivers set again the session holds
    # the stand-alone SDC, which is timed against the project's.
    set corner [env_choice CORNER $corner_names]
    set spef $views/${design}_$corner.spef
    set sdc $views/${design}_func.sdc
    require $spef $sdc $work/arrival_func_$corner.tcl
    read_corner $corner
    read_spef $spef
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set model_sdc $work/${design}_func_model_$corner.sdc
    set file [open $model_sdc w]
    puts $file [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
    close $file
    read_sdc $model_sdc
    set lib $views/${design}_func_$corner.lib
    write_timing_model -library_name ${design}_func_$corner -cell_name $design $lib

    # The supply ports come out as plain inputs. They become pg_pins at the
    # corner's voltage, so that the model's signal pins are the abstract's.
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} {
      error "model: no nom_voltage in $lib"
    }
    set voltages {}
    set supplies {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[$port getSigType] ni {POWER GROUND}} {
        continue
      }
      set name [$port getName]
      set type [dict get {POWER primary_power GROUND primary_ground} [$port getSigType]]
      set pattern [format {pin\("%s"\)\s*\{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
      set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
      if {[regsub $pattern $text $pg_pin text] != 1} {
        error "model: supply port $name is not a plain input in $lib"
      }
      set voltage [expr {$type eq "primary_power" ? $volts : 0.0}]
      append voltages "  voltage_map ($name, $voltage);\n"
      lappend supplies "$name $voltage V"
    }
    regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltages" text
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
    puts "model: $lib written, supplies [join $supplies {, }]"

    # A driver set once timing has run is timed wrongly until the SPEF is
    # read again.
    foreach command [lsearch -all -inline -glob $lines set_driving_cell*] {
      eval $command
    }
    read_spef $spef
    compare_slack func $corner
  }

  compare {
    set corner [env_choice CORNER $corner_names]
    set mode [env_choice MODE {func shift}]
    set spef $views/${design}_$corner.spef
    set sdc $views/${design}_$mode.sdc
    require $spef $sdc $work/arrival_${mode}_$corner.tcl
    read_corner $corner
    read_spef $spef
    read_sdc $sdc
    compare_slack $mode $corner
  }

  check {
    # pins of the abstract against each model, supplies included
    set lef $views/$design.lef
    require $lef
    read_lef $tech_lef
    read_lef $lef
    set abstract {}
    foreach term [[[ord::get_db] findMaster $design] getMTerms] {
      dict set abstract [$term getName] [string tolower [$term getIoType]]
    }
    foreach corner $corner_names {
      set lib $views/${design}_func_$corner.lib
      require $lib
      read_liberty $lib
      set model {}
      foreach pin [get_lib_pins ${design}_func_$corner/$design/*] {
        if {![$pin is_bus]} {
          dict set model [get_name $pin] [get_property $pin direction]
        }
      }
      set file [open $lib]
      foreach {match name} [regexp -all -inline {pg_pin\("([^"]+)"\)} [read $file]] {
        dict set model $name inout
      }
      close $file
      set differing {}
      foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $model]]] {
        set in_lef [expr {[dict exists $abstract $name] ? [dict get $abstract $name] : "none"}]
        set in_lib [expr {[dict exists $model $name] ? [dict get $model $name] : "none"}]
        if {$in_lef ne $in_lib} {
          lappend differing "$name ($in_lef in the abstract, $in_lib in the model)"
        }
      }
      if {[llength $differing]} {
        error "check: $lib and $lef differ: [join [lrange $differing 0 9] {, }]"
      }
      puts "check: $lib has the abstract's [dict size $abstract] pins"
    }
  }

  default {
    error "views: no step $step"
  }
}
