# Estimated parasitics of a routed run against its extraction
#
# Three sessions, one at a time, run from the repository with OUT set:
#   SESSION=estimate  route_global.odb, placement and global-route estimates
#   SESSION=extract   final.odb, extraction as in finish.tcl
#   SESSION=compare   no database, net-by-net and per-layer comparison
# BUILD names the run's build folder, which is only read. WIRE_RC names a
# file of wire settings that the estimate session sources after the
# platform's. REFERENCE_SPEF_slow (or _fast) makes the extract session time
# that corner on a second SPEF as well, and REFERENCE makes the compare
# session judge against a SPEF other than OUT/extracted.spef.
source flow/settings.tcl
set out $::env(OUT)
file mkdir $out
set session $::env(SESSION)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set via_layers {Via1 Via2 Via3 Via4}

proc write_list {name lines} {
  global out
  set file [open $out/$name w]
  puts $file [join $lines \n]
  close $file
}

proc worst_path {name} {
  global out
  report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $out/$name
}

if {$session eq "estimate"} {
  read_stage route_global.odb
  set ::clock_tree_built 1
  read_constraints func
  if {[info exists ::env(WIRE_RC)]} {
    source $::env(WIRE_RC)
  }
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

  # The SPEF files get the corner's name appended (placement_slow.spef).
  estimate_parasitics -placement -spef_file $out/placement.spef
  puts "placement: [slack_summary]"
  worst_path placement_path.txt

  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  puts "global route: [slack_summary]"
  worst_path global_route_path.txt
  report_wire_length -net [get_nets *] -global_route -verbose -file $out/global_route_lengths.txt

  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  write_list clock_nets.txt $clock_nets
  exit
}

if {$session eq "extract"} {
  read_stage final.odb
  set ::clock_tree_built 1
  read_constraints func

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  puts "extracted: [slack_summary]"
  worst_path extracted_path.txt
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/routed_lengths.txt

  # vias per cut layer
  set tech [ord::get_db_tech]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set via_counts {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set counts [dict create]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {![$item isVia]} {
          continue
        }
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        dict incr counts [[[$via getBottomLayer] getUpperLayer] getName]
      }
    }
    set row [list [$net getName]]
    foreach layer $via_layers {
      lappend row [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
    }
    lappend via_counts $row
  }
  write_list via_counts.txt $via_counts

  set reference 0
  foreach corner $corner_names {
    if {[info exists ::env(REFERENCE_SPEF_$corner)]} {
      read_spef -corner $corner $::env(REFERENCE_SPEF_$corner)
      set reference 1
    }
  }
  if {$reference} {
    puts "reference: [slack_summary]"
    worst_path reference_path.txt
  }
  exit
}

if {$session ne "compare"} {
  error "SESSION must be estimate, extract or compare"
}

# Per net: total capacitance (pF, coupling included) and total resistance
# (ohm) as the SPEF gives them
proc read_spef_totals {spef} {
  set file [open $spef]
  set c_scale 1.0
  set r_scale 1.0
  set section ""
  set totals [dict create]
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} {
        lassign $line - value unit
        set c_scale [expr {$value * [dict get {PF 1.0 FF 1e-3} $unit]}]
      }
      {\*R_UNIT *} {
        lassign $line - value unit
        set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} $unit]}]
      }
      {\*NAME_MAP} {set section map}
      {\*D_NET *} {
        set section net
        set key [lindex $line 1]
        set net [string map {\\ {}} [expr {[info exists names($key)] ? $names($key) : $key}]]
        set cap($net) [expr {[lindex $line 2] * $c_scale}]
        set res($net) 0.0
      }
      {\*RES} {set section res}
      {\*CAP} - {\*CONN} {set section net}
      {\*END} {set section ""}
      default {
        if {$section eq "map" && [string match {\**} $line]} {
          set names([lindex $line 0]) [lindex $line 1]
        } elseif {$section eq "res" && [llength $line] == 4} {
          set res($net) [expr {$res($net) + [lindex $line 3] * $r_scale}]
        }
      }
    }
  }
  close $file
  foreach net [array names cap] {
    dict set totals $net [list $cap($net) $res($net)]
  }
  return $totals
}

# Per net: length (um) on each routing layer, from report_wire_length
proc read_lengths {name} {
  global out
  set file [open $out/$name]
  set lengths [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(grt|drt): } $line]} {
      dict set lengths [string map {\\ {}} [lindex $line 1]] [lrange $line 6 9]
    }
  }
  close $file
  return $lengths
}

# Least squares without intercept, y = sum of coefficient times column.
# A column that is zero throughout keeps a coefficient of zero.
proc fit {rows} {
  set size [llength [lindex $rows 0 0]]
  for {set i 0} {$i < $size} {incr i} {
    set b($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    lassign $row x y
    for {set i 0} {$i < $size} {incr i} {
      set b($i) [expr {$b($i) + [lindex $x $i] * $y}]
      for {set j 0} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + [lindex $x $i] * [lindex $x $j]}]
      }
    }
  }
  set used {}
  for {set i 0} {$i < $size} {incr i} {
    if {$a($i,$i) > 0} {
      lappend used $i
    }
  }
  foreach i $used {
    foreach k $used {
      if {$k == $i} {
        continue
      }
      set factor [expr {$a($k,$i) / $a($i,$i)}]
      foreach j $used {
        set a($k,$j) [expr {$a($k,$j) - $factor * $a($i,$j)}]
      }
      set b($k) [expr {$b($k) - $factor * $b($i)}]
    }
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result [expr {$i in $used ? $b($i) / $a($i,$i) : 0.0}]
  }
  return $result
}

proc spread {ratios} {
  set sorted [lsort -real $ratios]
  set count [llength $sorted]
  set sum 0.0
  foreach ratio $sorted {
    set sum [expr {$sum + $ratio}]
  }
  return [format "mean %.3f, median %.3f, 10%% %.3f, 90%% %.3f (%d nets)" [expr {$sum / $count}] \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count / 10}]] \
    [lindex $sorted [expr {$count * 9 / 10}]] $count]
}

set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "$out/extracted.spef"}]
set extracted [read_spef_totals $reference]
set placement [read_spef_totals $out/placement_slow.spef]
set global_route [read_spef_totals $out/global_route_slow.spef]
set routed [read_lengths routed_lengths.txt]
set routed_gr [read_lengths global_route_lengths.txt]
set file [open $out/via_counts.txt]
while {[gets $file line] >= 0} {
  set vias([string map {\\ {}} [lindex $line 0]]) [lrange $line 1 end]
}
close $file
set file [open $out/clock_nets.txt]
foreach net [split [string trim [read $file]] \n] {
  set clock([string map {\\ {}} $net]) 1
}
close $file

set nets {}
dict for {net values} $extracted {
  if {[dict exists $placement $net] && [dict exists $global_route $net] && [dict exists $routed $net]
      && [dict exists $routed_gr $net] && [info exists vias($net)]} {
    lappend nets $net
  }
}
puts "compare: $reference against the estimates, [llength $nets] nets in every file"

# Net by net. Nets under 1 fF extracted are left out of the ratios: they
# join neighbouring pins and would swamp the median.
set minimum_cap 1e-3
set length_bins {0 100 400 1e9}
foreach kind {signal clock} {
  foreach estimate {placement global_route} {
    foreach quantity {C R} index {0 1} {
      set ratios {}
      foreach bin [lrange $length_bins 0 end-1] {
        set bin_ratios($bin) {}
        set bin_sums($bin) {0.0 0.0}
      }
      set sum_estimate 0.0
      set sum_extracted 0.0
      foreach net $nets {
        if {($kind eq "clock") != [info exists clock($net)]} {
          continue
        }
        set value_extracted [lindex [dict get $extracted $net] $index]
        set value_estimate [lindex [dict get [set $estimate] $net] $index]
        if {[lindex [dict get $extracted $net] 0] < $minimum_cap || $value_extracted <= 0 || $value_estimate <= 0} {
          continue
        }
        set ratio [expr {$value_estimate / $value_extracted}]
        lappend ratios $ratio
        set sum_estimate [expr {$sum_estimate + $value_estimate}]
        set sum_extracted [expr {$sum_extracted + $value_extracted}]
        set length [tcl::mathop::+ {*}[dict get $routed $net]]
        foreach low [lrange $length_bins 0 end-1] high [lrange $length_bins 1 end] {
          if {$length >= $low && $length < $high} {
            lappend bin_ratios($low) $ratio
            lassign $bin_sums($low) bin_estimate bin_extracted
            set bin_sums($low) [list [expr {$bin_estimate + $value_estimate}] \
              [expr {$bin_extracted + $value_extracted}]]
          }
        }
      }
      puts [format "net %s %s %s: sums %.3f, %s" $kind $estimate $quantity \
        [expr {$sum_estimate / $sum_extracted}] [spread $ratios]]
      foreach bin [lrange $length_bins 0 end-1] {
        if {[llength $bin_ratios($bin)]} {
          lassign $bin_sums($bin) bin_estimate bin_extracted
          puts [format "  routed from %g um: sums %.3f, %s" $bin [expr {$bin_estimate / $bin_extracted}] \
            [spread $bin_ratios($bin)]]
        }
      }
    }
  }
}

# Per layer, on the routed lengths and vias of the signal nets: the
# extraction and the global-route estimate, fitted the same way, so that
# their ratio is the estimate's error on that layer.
set c_rows {}
set r_rows {}
set c_estimate_rows {}
set r_estimate_rows {}
foreach layer $routing_layers {
  set total($layer) 0.0
  set total_gr($layer) 0.0
}
foreach layer $via_layers {
  set via_total($layer) 0
}
foreach net $nets {
  foreach layer $routing_layers length [dict get $routed $net] length_gr [dict get $routed_gr $net] {
    set total($layer) [expr {$total($layer) + $length}]
    set total_gr($layer) [expr {$total_gr($layer) + $length_gr}]
  }
  foreach layer $via_layers count $vias($net) {
    incr via_total($layer) $count
  }
  if {[info exists clock($net)]} {
    continue
  }
  set lengths [dict get $routed $net]
  lassign [dict get $extracted $net] c r
  lassign [dict get $global_route $net] c_estimate r_estimate
  lappend c_rows [list $lengths [expr {$c * 1e3}]]
  lappend r_rows [list [concat $lengths $vias($net)] $r]
  lappend c_estimate_rows [list $lengths [expr {$c_estimate * 1e3}]]
  lappend r_estimate_rows [list [concat $lengths $vias($net)] $r_estimate]
}
set c_fit [fit $c_rows]
set r_fit [fit $r_rows]
set c_estimate_fit [fit $c_estimate_rows]
set r_estimate_fit [fit $r_estimate_rows]
puts "layer   routed_um global_um  C_ext   C_est  ratio   R_ext   R_est  ratio  (fF/um, ohm/um)"
foreach layer $routing_layers c $c_fit c_estimate $c_estimate_fit r [lrange $r_fit 0 3] \
    r_estimate [lrange $r_estimate_fit 0 3] {
  puts [format "%-7s %9.0f %9.0f %7.4f %7.4f %6.3f %7.4f %7.4f %6.3f" $layer $total($layer) $total_gr($layer) \
    $c $c_estimate [expr {$c_estimate / $c}] $r $r_estimate [expr {$r_estimate / $r}]]
}
puts "via     count    R_ext  R_est  (ohm)"
foreach layer $via_layers r [lrange $r_fit 4 end] r_estimate [lrange $r_estimate_fit 4 end] {
  puts [format "%-7s %7d %6.2f %6.2f" $layer $via_total($layer) $r $r_estimate]
}

# how far single nets stand from the per-layer fit of the extraction
foreach {name rows coefficients} [list C $c_rows $c_fit R $r_rows $r_fit] {
  set ratios {}
  foreach row $rows {
    lassign $row x y
    set model 0.0
    foreach value $x coefficient $coefficients {
      set model [expr {$model + $value * $coefficient}]
    }
    if {$model > 0 && $y > 0 && ($name eq "R" || $y >= $minimum_cap * 1e3)} {
      lappend ratios [expr {$model / $y}]
    }
  }
  puts "layer fit $name, fit over extracted: [spread $ratios]"
}
