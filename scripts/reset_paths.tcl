# Reset ports reaching the AXI outputs or the bridge's crossing flops through clear arcs
#   NETLIST=build/caloocan_rx/synth.v sta -no_init -threads 3 -exit scripts/reset_paths.tcl
# TOP and SDC name another design and its constraints (the fault trial's).

proc finish {verdict} {
  puts "reset paths: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
  source flow/settings.tcl
  if {![info exists ::env(NETLIST)]} {
    finish "FAIL NETLIST is not set"
  }
  set netlist $::env(NETLIST)
  set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $design}]
  set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
  foreach path [concat $netlist $constraints $corner_libs(slow)] {
    if {![file readable $path]} {
      finish "FAIL cannot read $path"
    }
  }

  # netlist at the slow corner, SRAM views included
  strict_queries
  foreach lib $corner_libs(slow) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $top
  set sta_preset_clear_arcs_enabled 1
  if {![sta::preset_clr_arcs_enabled]} {
    finish "FAIL clear and preset arcs stay disabled"
  }
  read_sdc $constraints
  puts "reset paths: $netlist ($top), $constraints"

  # reset ports and clear pins
  set reset_names {rst_core_n rst_cfg_n rst_adc_n}
  set input_names [lmap port [all_inputs] {get_full_name $port}]
  foreach name $reset_names {
    if {$name ni $input_names} {
      finish "FAIL no reset port $name"
    }
  }
  set clear_pins [all_registers -async_pins]
  if {[llength $clear_pins] == 0} {
    finish "FAIL no clear or preset pins"
  }

  # AXI outputs and the data pins of the bridge's request and response flops
  set axi_outputs {}
  set other_outputs {}
  foreach port [all_outputs] {
    if {[string match cfg_* [get_full_name $port]]} {
      lappend axi_outputs $port
    } else {
      lappend other_outputs $port
    }
  }
  # Clear pins are endpoints of their own, and a path ending at one would
  # count as passing through it, so they are left out. So are scan data and
  # enable pins. scan_enable holds them off in func, but the kit's Liberty
  # gives their setup checks no condition, so a scan neighbour that a reset
  # clears would still show a path.
  foreach pin $clear_pins {
    set is_clear([get_full_name $pin]) 1
  }
  set request_pins {}
  set response_pins {}
  set other_pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[info exists is_clear($name)] || [get_property $pin lib_pin_name] in {SCD SCE}} {
      continue
    }
    if {[regexp {^u_axi_slave[./]request_} $name]} {
      lappend request_pins $pin
    } elseif {[regexp {^u_cfg_bridge[./]response_} $name]} {
      lappend response_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
  puts [format "reset paths: %d clear or preset pins, %d AXI outputs, %d request and %d response data pins" \
    [llength $clear_pins] [llength $axi_outputs] [llength $request_pins] [llength $response_pins]]
  foreach {kind found} [list "AXI outputs" $axi_outputs "request flops" $request_pins \
                          "response flops" $response_pins] {
    if {[llength $found] == 0} {
      finish "FAIL no $kind found"
    }
  }
  set watched [concat $axi_outputs $request_pins $response_pins]

  # offending endpoints, with every reset port that reaches them
  set offenders [dict create]
  foreach name $reset_names {
    set path_ends [find_timing_paths -from [get_ports $name] -through $clear_pins -to $watched \
      -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      dict lappend offenders [get_full_name [get_property $path_end endpoint]] $name
    }
  }

  # The arcs must be seen to carry a path elsewhere, or the search above
  # proves nothing.
  set proof [find_timing_paths -from [get_ports $reset_names] -through $clear_pins \
    -to [concat $other_outputs $other_pins] -path_delay max -unconstrained -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $proof] == 0} {
    finish "FAIL no path through a clear or preset arc at all"
  }
  set path_end [lindex $proof 0]
  puts "reset paths: arcs in use, [get_full_name [get_property $path_end startpoint]] reaches\
    [get_full_name [get_property $path_end endpoint]]"
} message]} {
  finish "FAIL error: $message"
}

foreach endpoint [lsort [dict keys $offenders]] {
  puts "reset path: $endpoint from [lsort -unique [dict get $offenders $endpoint]]"
}
if {[dict size $offenders] > 0} {
  finish "FAIL [dict size $offenders] endpoints reached through clear or preset arcs"
}
finish PASS
