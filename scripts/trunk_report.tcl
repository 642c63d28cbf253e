# Clock trunk report: gate window, insertion delay and skew by region and clock
source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/final.spef"}]
# Each corner reads the copy of the extraction that carries sign-off's
# capacitance scaling (flow/settings.tcl, extract_to_spef).
proc corner_parasitics {corner} {
  global parasitics
  return [file rootname $parasitics]_$corner.spef
}
set regions {chan sync demod dec}
set regional_gates [lmap region $regions {string cat u_cg_$region.u_cell}]
set clocks {clk_core clk_cfg clk_adc}

# Each mode and corner is measured in an openroad session of its own, since
# several corners in one session can mix their clock latencies. This part
# runs the sessions and judges what they print.
if {![info exists ::env(TRUNK_SESSION)]} {
  set max_insertion 3.0
  set max_skew 0.6
  set max_window 0.25
  set log_folder $build/trunk_report
  file mkdir $log_folder
  puts "trunk: $database, parasitics $parasitics"

  set failures {}
  set details {}
  proc fail {check detail} {
    global failures details
    lappend details "trunk: fail $check: $detail"
    if {$check ni $failures} {
      lappend failures $check
    }
  }

  # inputs
  set absent {}
  set inputs [list database $database parasitics $parasitics]
  foreach corner $corner_names {
    lappend inputs parasitics [corner_parasitics $corner]
  }
  foreach {check file} $inputs {
    if {![file exists $file]} {
      puts "trunk: fail $check: no file $file"
      if {$check ni $absent} {
        lappend absent $check
      }
    }
  }
  if {[llength $absent]} {
    puts "trunk: FAIL [join $absent {, }]"
    exit 1
  }

  foreach mode {func shift} {
    foreach corner $corner_names {
      set session "$mode $corner"
      set log $log_folder/${mode}_$corner.log
      set ::env(TRUNK_SESSION) $session
      set status [catch {exec openroad -no_init -exit [info script] >& $log} message]
      unset ::env(TRUNK_SESSION)
      set records {}
      set reason ""
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp {^trunk-data: (.*)$} $line -> record]} {
          lappend records $record
        } elseif {[regexp {^(Error|\[ERROR)} $line] && ![string match {\[ERROR*} $reason]} {
          set reason $line
        }
      }
      close $channel
      if {$status} {
        fail session "$session stopped ([expr {$reason eq "" ? $message : $reason}]), see $log"
        continue
      }

      set annotation {}
      set gates {}
      set groups {}
      set srams {}
      set banks {}
      foreach record $records {
        switch [lindex $record 0] {
          parasitics {set annotation [lrange $record 1 end]}
          gate {dict set gates [lindex $record 1] [lindex $record 2]}
          group {dict set groups [lindex $record 1] [lrange $record 2 end]}
          sram {lappend srams [lrange $record 1 end]}
          bank {lappend banks [lrange $record 1 end]}
        }
      }
      set missing {}
      if {![llength $annotation]} {
        lappend missing parasitics
      }
      foreach name [concat $regions ungated mac $clocks clk_core+clk_cfg] {
        if {![dict exists $groups $name]} {
          lappend missing $name
        }
      }
      foreach region $regions {
        if {![dict exists $gates $region]} {
          lappend missing "gate $region"
        }
      }
      if {[llength $missing] || [llength $srams] == 0} {
        fail session "$session printed no figures for [expr {[llength $missing] ? [join $missing {, }] : "the SRAMs"}], see $log"
        continue
      }
      puts ""
      puts "trunk: $mode mode, $corner corner, latest arrival of each pin"

      # clock nets against the SPEF
      lassign $annotation file nets unannotated
      puts [format "  parasitics: %s, %d clock nets, %d without parasitics" $file $nets [llength $unannotated]]
      if {[llength $unannotated]} {
        fail parasitics [format "%s %s: %d of %d clock nets have no parasitics in %s (%s)" $mode $corner \
          [llength $unannotated] $nets $file [join [lrange $unannotated 0 4] {, }]]
      }

      # gate clock pins
      set times [dict values $gates]
      set window [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      puts [format "  gate clock pins: %s, window %.3f ns" \
        [join [lmap region $regions {format "%s %.3f" $region [dict get $gates $region]}] {, }] $window]
      if {$window > $max_window} {
        fail window [format "%s %s: gate clock pins %.3f ns apart, limit %.2f" $mode $corner $window $max_window]
      }

      # Insertion delay is judged at the slow corner, for every region and
      # clock. Skew is judged within each clock and across clk_core and
      # clk_cfg, at both corners.
      puts [format "  %-18s %6s %9s %7s %7s  %s" group sinks earliest latest skew "latest pin"]
      dict for {name figures} $groups {
        lassign $figures count earliest earliest_pin latest latest_pin
        set skew [expr {$latest - $earliest}]
        puts [format "  %-18s %6d %9.3f %7.3f %7.3f  %s" $name $count $earliest $latest $skew $latest_pin]
        if {$name in [concat $clocks clk_core+clk_cfg] && $skew > $max_skew} {
          fail skew [format "%s %s: %s sinks span %.3f ns (%s at %.3f, %s at %.3f), limit %.2f" $mode $corner \
            $name $skew $earliest_pin $earliest $latest_pin $latest $max_skew]
        }
        if {$name ne "clk_core+clk_cfg" && $corner eq "slow" && $latest > $max_insertion} {
          fail insertion [format "%s %s: %s latest sink at %.3f ns (%s), limit %.2f" \
            $mode $corner $name $latest $latest_pin $max_insertion]
        }
      }

      # bank gates and their flops
      if {[llength $banks]} {
        puts [format "  %-44s %7s %6s %9s %7s %6s" "bank gate" arrival flops earliest latest lead]
        foreach bank $banks {
          lassign $bank gate arrival count earliest latest
          puts [format "  %-44s %7.3f %6d %9.3f %7.3f %6.3f" $gate $arrival $count $earliest $latest \
            [expr {$earliest - $arrival}]]
        }
      }

      # SRAM clock pins against the flops that capture their read data
      puts [format "  %-28s %-8s %7s %7s %9s" "SRAM clock pin" group arrival capture earliest]
      foreach sram $srams {
        lassign $sram pin group arrival captures earliest
        if {$captures == 0} {
          puts [format "  %-28s %-8s %7.3f %7d %9s" $pin $group $arrival 0 -]
          continue
        }
        puts [format "  %-28s %-8s %7.3f %7d %9.3f" $pin $group $arrival $captures $earliest]
        if {$arrival > $earliest} {
          fail sram [format "%s %s: %s at %.3f ns, %.3f ns after its earliest capture flop" \
            $mode $corner $pin $arrival [expr {$arrival - $earliest}]]
        }
      }
    }
  }

  puts ""
  foreach line $details {
    puts $line
  }
  if {[llength $failures]} {
    puts "trunk: FAIL [join $failures {, }]"
    exit 1
  }
  puts "trunk: PASS"
  exit 0
}

# One session: one corner's libraries, one mode's constraints and the
# extracted parasitics
lassign $::env(TRUNK_SESSION) mode corner
set_thread_count $threads
strict_queries
read_db $database
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_constraints $mode

# The sign-off derates are set again after the SDC, so that the late
# arrivals measured here never depend on the SDC keeping them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

read_spef -corner $corner [corner_parasitics $corner]
set block [ord::get_db_block]
sta::worst_slack -max

# The port behind a clock net, the regional gate between them if any, and
# the nearest bank gate above it if any
proc net_origin {net} {
  global origins clock_nets regional_gates
  set id [$net getId]
  if {[info exists origins($id)]} {
    return $origins($id)
  }
  set clock_nets($id) $net
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [set origins($id) [list [$port getName] "" ""]]
    }
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
    lassign [net_origin [[$driver findITerm CLK] getNet]] port gate
    # a bank gate passes its region on
    if {[$driver getName] ni $regional_gates} {
      return [set origins($id) [list $port $gate [$driver getName]]]
    }
    if {$gate ne ""} {
      error "clock gate [$driver getName] sits behind $gate"
    }
    return [set origins($id) [list $port [$driver getName] ""]]
  }
  set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $inputs] != 1} {
    error "clock net [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName])"
  }
  return [set origins($id) [net_origin [[lindex $inputs 0] getNet]]]
}

# Latest arrival of the clock's rising edge at a pin, in ns: the worst path
# with the late derate, not the mean of early and late that the port budgets
# use.
proc arrival {pin} {
  set arrivals {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      dict set arrivals $clock [expr {$time * 1e9}]
    }
  }
  if {[dict size $arrivals] != 1} {
    error "[get_full_name $pin] is reached by [dict size $arrivals] clocks"
  }
  return $arrivals
}

# regional gates
set gate_region {}
foreach region $regions {
  set pin [get_pins u_cg_$region.u_cell/CLK]
  lassign [arrival $pin] clock time
  if {$clock ne "clk_core"} {
    error "u_cg_$region.u_cell/CLK is clocked by $clock"
  }
  puts "trunk-data: [list gate $region $time]"
  dict set gate_region u_cg_$region.u_cell $region
}

# sinks: register and SRAM clock pins, by clock and region
set register_pins {}
set sinks {}
set bank_flops {}
foreach pin [sta::all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  dict set register_pins "[[$inst getMaster] getName]/[[$term getMTerm] getName]" 1
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  lassign [net_origin [$term getNet]] port gate bank
  if {$port ni $clocks} {
    continue
  }
  lassign [arrival $pin] clock time
  if {$clock ne $port} {
    error "[get_full_name $pin] is behind $port but clocked by $clock"
  }
  if {$gate eq ""} {
    set group [expr {$port eq "clk_core" ? "ungated" : $port}]
  } elseif {[dict exists $gate_region $gate]} {
    set group [dict get $gate_region $gate]
  } else {
    error "[get_full_name $pin] is behind $gate, which is no regional gate"
  }
  dict set sinks [$term getId] [list $port $group $time [get_full_name $pin]]
  if {$bank ne ""} {
    dict lappend bank_flops $bank $time
  }
}

# bank gates: arrival at the gate and at the earliest and latest flop behind it
dict for {gate times} $bank_flops {
  lassign [arrival [get_pins $gate/CLK]] clock time
  puts "trunk-data: [list bank $gate $time [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]"
}

# Clock nets that the SPEF leaves without parasitics, fully or in part. The
# timer lists them by driver.
set drivers {}
foreach net [lmap {id net} [array get clock_nets] {set net}] {
  foreach port [$net getBTerms] {
    dict set drivers [$port getName] 1
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set drivers "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
    }
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated {}
foreach line [split $listing \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $drivers $name]} {
    lappend unannotated $name
  }
}
puts "trunk-data: [list parasitics [corner_parasitics $corner] [array size clock_nets] [lsort -unique $unannotated]]"

proc is_register {inst} {
  global register_pins
  set master [$inst getMaster]
  foreach term [$master getMTerms] {
    if {[dict exists $register_pins "[$master getName]/[$term getName]"]} {
      return [expr {[$master findMTerm GCLK] eq "NULL"}]
    }
  }
  return 0
}

# MAC output flops, behind the mac_* outputs through their port buffers
set mac_flops 0
foreach port [$block getBTerms] {
  if {![string match mac_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[is_register $driver]} {
      set id [[$driver findITerm CLK] getId]
      if {[dict exists $sinks $id] && [lindex [dict get $sinks $id] 1] ne "mac"} {
        dict set sinks $id [lreplace [dict get $sinks $id] 1 1 mac]
        incr mac_flops
      }
      break
    }
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  }
}
if {$mac_flops == 0} {
  error "no flop found behind the mac_* outputs"
}

# sinks, earliest and latest arrival of each group, with their pins
set counts {}
dict for {id sink} $sinks {
  lassign $sink port group time name
  set members [list $group]
  if {$group ne $port} {
    lappend members $port
  }
  if {$port in {clk_core clk_cfg}} {
    lappend members clk_core+clk_cfg
  }
  foreach member $members {
    dict incr counts $member
    if {![info exists first_sink($member)] || $time < [lindex $first_sink($member) 0]} {
      set first_sink($member) [list $time $name]
    }
    if {![info exists last_sink($member)] || $time > [lindex $last_sink($member) 0]} {
      set last_sink($member) [list $time $name]
    }
  }
}
foreach group [concat $regions ungated mac $clocks clk_core+clk_cfg] {
  if {![dict exists $counts $group]} {
    error "no clock sink in group $group"
  }
  puts "trunk-data: [list group $group [dict get $counts $group] {*}$first_sink($group) {*}$last_sink($group)]"
}

# SRAM clock pins and the first flops after their read data
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins [lmap term [$inst getITerms] {expr {[dict exists $sinks [$term getId]] ? $term : [continue]}}]
  if {[llength $clock_pins] == 0} {
    error "no clock reaches [$inst getName]"
  }
  foreach term $clock_pins {
    lassign [dict get $sinks [$term getId]] port group time
    set side [string index [[$term getMTerm] getName] 0]
    set pending {}
    foreach output [$inst getITerms] {
      if {[string match ${side}_DOUT* [[$output getMTerm] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    set visited {}
    set captures {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        if {[is_register $cell]} {
          set clock_pin [$cell findITerm CLK]
          if {$clock_pin eq "NULL" || ![dict exists $sinks [$clock_pin getId]]} {
            error "[$cell getName] captures [$inst getName] read data on no traced clock"
          }
          dict set captures [$cell getName] [lindex [dict get $sinks [$clock_pin getId]] 2]
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set earliest [expr {[dict size $captures] ? [tcl::mathfunc::min {*}[dict values $captures]] : "-"}]
    puts "trunk-data: [list sram [$inst getName]/[[$term getMTerm] getName] $group $time [dict size $captures] $earliest]"
  }
}
