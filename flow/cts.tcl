# Clock tree: the clk_core trunk to the regional gates, then a tree on each tap
source flow/settings.tcl
read_stage place_detail.odb
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions {chan sync demod dec}

proc microns {location} {
  global dbu
  return [lmap value $location {expr {$value / double($dbu)}}]
}

proc instance_output {name} {
  global block
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  error "$name drives no net"
}

# Leaf pins of a clock net, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$term getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
        [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [instance_output [$inst getName]]]
    } else {
      lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return $sinks
}

# Earliest, mean and latest clock arrival at the leaves of a net, slow
# corner, in ns. Arrivals are read after a timing update.
proc leaf_arrivals {net} {
  sta::worst_slack -max
  set arrivals {}
  foreach name [tree_sinks $net] {
    set pin [sta::find_pin $name]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {[dict exists $corners slow]} {
        lappend arrivals [expr {[dict get $corners slow] * 1e9}]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrives at the leaves of [$net getName]"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Register and SRAM clock pins whose edge is slower than limit at the slow
# corner
proc slow_clock_pins {limit} {
  sta::worst_slack -max
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins that the builder left on a branch net far from its driver. Their
# slew after routing was 1.5 to 2 times the placement estimate.
proc far_clock_pins {limit} {
  global dbu
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set drivers [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found_driver driver_x driver_y
    if {$found && $found_driver && (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  error "no clock arrives at $name"
}

proc input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
      lappend loads $term
    }
  }
  return $loads
}

proc distance {from to} {
  global dbu
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Buffers of a branch, from its root down
proc branch_buffers {root} {
  set buffers [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach term [input_loads [instance_output $inst]] {
      set load [$term getInst]
      if {[string match {sg13g2_buf_*} [[$load getMaster] getName]] && [$load getName] ni $buffers} {
        lappend buffers [$load getName]
        lappend queue [$load getName]
      }
    }
  }
  return $buffers
}

# Clock nets from the clock ports through buffers, inverters and gates
proc clock_nets {} {
  global block
  set nets {}
  set queue [lmap port {clk_core clk_cfg clk_adc} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [input_loads $net] {
      set master [[[$term getInst] getMaster] getName]
      if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] ||
          ([string match {sg13g2_*lgcp_*} $master] && [[$term getMTerm] getName] eq "CLK")} {
        set output [instance_output [[$term getInst] getName]]
        if {$output ni $nets && $output ni $queue} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Gates and enable flops at the centroid of the registers, which is where
# the regional trees meet. The scheduler can be placed far from it, and its
# path to the enable flops has slack to spare.
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
}
set hub [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
puts "clock hub at [microns $hub] um"

set gate_spacing [expr {round(12.0 * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set index 0
foreach region $regions {
  set gate [$block findInst u_cg_$region.u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate u_cg_$region.u_cell"
  }
  set enable NULL
  foreach term [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set enable $term
    }
  }
  set x [expr {[lindex $hub 0] + ($index - 1.5) * $gate_spacing}]
  $gate setLocation [expr {round($x)}] [lindex $hub 1]
  [$enable getInst] setLocation [expr {round($x)}] [expr {[lindex $hub 1] + $row}]
  set gated_net($region) [[$gate findITerm GCLK] getNet]
  incr index
}

# MAC output flops: the flops behind the mac_* outputs, through their port
# buffers. An output driven by a tie cell has none.
set mac_flops {}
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
      error "no driver behind [$port getName]"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      lappend mac_flops [$driver getName]
      break
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}
set mac_output_flops [llength [lsort -unique $mac_flops]]

# The MAC unit's other port registers join the MAC tap too. Sign-off's
# clocks check holds every register that launches to an output or captures
# from an input within 0.5 ns of the mean arrival of its clock's port
# registers. In the release run of a02ae9e the MAC FIFO's fill counter,
# which reaches an output through logic, hung on the ungated branch at
# 2.739 ns against a mean of 2.23 ns (0.509 ns). The scheduler's port
# registers stay on the ungated branch: with two of them on the MAC tap,
# clock_tree_synthesis cloned the tap's inverter for them and left them at
# 0.87 ns. The test ports are left out, since they are constant in func
# and are freed here only for repair. So are the resets, whose fan-out
# follows the flops' clear arcs, which timing paths do not, and so reaches
# every flop. Gated port registers stay behind their gate.
set test_inputs {clk_core clk_cfg clk_adc scan_enable test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $test_inputs && ![string match rst_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set port_pins [concat [get_fanout -from $inputs -flat -endpoints_only] \
  [get_fanin -to [all_outputs] -flat -startpoints_only]]
set port_flops 0
foreach pin $port_pins {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    continue
  }
  set clock_term [[$term getInst] findITerm CLK]
  if {$clock_term ne "NULL" && [$clock_term getNet] ne "NULL" && [[$clock_term getNet] getName] eq "clk_core" &&
      [string match u_mac_out.* [[$term getInst] getName]] && [[$term getInst] getName] ni $mac_flops} {
    lappend mac_flops [[$term getInst] getName]
    incr port_flops
  }
}
set mac_flops [lsort -unique $mac_flops]
puts "clock: $mac_output_flops MAC output flops and $port_flops other MAC port registers on the MAC tap"

# clk_core sinks: the gates, the MAC output flops and the ungated branch
set gate_pins [lmap region $regions {sta::find_pin u_cg_$region.u_cell/CLK}]
set mac_pins [lmap flop $mac_flops {sta::find_pin $flop/CLK}]
set named [lmap pin [concat $gate_pins $mac_pins] {get_full_name $pin}]
set ungated_pins {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  if {[get_full_name $pin] ni $named} {
    lappend ungated_pins $pin
  }
}
set sinks [llength [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
if {$sinks != [llength $named] + [llength $ungated_pins]} {
  error "clk_core does not reach every gate and MAC output flop"
}

# Taps at the hub for the ungated branch and for the MAC output flops, and
# one beside each gate. The tree builder skips a net that a buffer drives,
# so each tap is a pair of inverters. The gate cell is weak, so its own
# tap keeps the long branch nets off its output.
proc add_tap {net name pins location} {
  global block dbu
  set buffer [get_full_name [insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_8 \
    -location [microns $location] -buffer_name ${name}_tap -net_name $name]]
  set buffer [$block findInst $buffer]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  set middle [odb::dbNet_create $block ${name}_inverted]
  set master [[ord::get_db] findMaster sg13g2_inv_8]
  foreach stage {first second} from [list $input $middle] to [list $middle $output] {
    set inverter [odb::dbInst_create $block $master ${name}_tap_$stage]
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $from
    [$inverter findITerm Y] connect $to
  }
  return ${name}_tap_first
}
foreach region $regions {
  set gate [$block findInst u_cg_$region.u_cell]
  set loads [get_pins -of_objects [get_nets [$gated_net($region) getName]] -filter "direction == input"]
  add_tap [$gated_net($region) getName] ${region}_clk_root $loads [$gate getLocation]
  set gated_net($region) [instance_output ${region}_clk_root_tap_second]
}
set tap_instance(mac) [add_tap clk_core clk_core_mac $mac_pins $hub]
set tap_instance(ungated) [add_tap clk_core clk_core_ungated $ungated_pins $hub]
insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 -location [microns $hub] \
  -buffer_name clk_core_hub -net_name clk_core_hub

# Trunk from the mid-south pin to the hub, a buffer every trunk_step. A
# sg13g2_buf_16 still drives 450 um of wire with a clean edge, and a stage
# less was 0.05 ns earlier at the hub than the 300 um step.
set trunk_step 450.0
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_location [list [$pin_box xCenter] [$pin_box yCenter]]
set length [expr {(abs([lindex $hub 0] - [lindex $pin_location 0]) + \
  abs([lindex $hub 1] - [lindex $pin_location 1])) / double($dbu)}]
set stages [expr {max(1, int(ceil($length / $trunk_step)) - 1)}]
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set fraction [expr {($stage - 0.5) / $stages}]
  set location [lmap from $pin_location to $hub {expr {$from + ($to - $from) * $fraction}}]
  insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 -location [microns $location] \
    -buffer_name clk_core_trunk_$stage -net_name clk_core_trunk_$stage
}
puts "clock: trunk of $stages buffers over $length um"
detailed_placement

proc tap_net {tap} {
  global block gated_net tap_instance
  switch $tap {
    ungated - mac {
      return [instance_output [string map {_first _second} $tap_instance($tap)]]
    }
    clk_cfg {
      return [[$block findBTerm clk_cfg] getNet]
    }
    default {
      return $gated_net($tap)
    }
  }
}

# A tree on each tap. The gated nets are listed too, since a net behind a
# gate gets no tree otherwise. Each SRAM clock pin gets a buffer of its own,
# since the builder's default groups SRAMs across the die on one.
set tap_nets [list [tap_net ungated] [tap_net mac]]
foreach region $regions {
  lappend tap_nets $gated_net($region)
}
foreach port {clk_cfg clk_adc} {
  lappend tap_nets [[$block findBTerm $port] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 1 -macro_clustering_max_diameter 50 \
  -distance_between_buffers 300 -apply_ndr none -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A cloned tap inverter takes its loads off the tree
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    error "clock_tree_synthesis cloned [$inst getName], whose loads are off the tree"
  }
}

set clock_slew 0.2
set clock_pin_reach 100.0

# Branches of every tap but clk_adc, by their root buffers
set taps [concat $regions {ungated mac clk_cfg}]
set roots {}
foreach tap $taps {
  foreach term [input_loads [tap_net $tap]] {
    if {[string match {sg13g2_buf_*} [[[$term getInst] getMaster] getName]]} {
      lappend roots [list $tap [[$term getInst] getName]]
    }
  }
}

# The builder hangs some loads far from their driver, up to a leaf buffer
# 970 um away, behind which the flops arrive about 0.35 ns after the mean of
# the branch. Such a load moves to the nearest buffer of its own branch that
# arrives no later and has a load to spare, which keeps the number of
# stages. A buffer beside the load would add one.
set far_load 250.0
set max_loads 8
set moved 0
sta::worst_slack -max
foreach root $roots {
  set buffers [branch_buffers [lindex $root 1]]
  foreach inst $buffers {
    set buffer_arrival($inst) [pin_arrival $inst/X]
    set buffer_place($inst) [lrange [[[$block findInst $inst] findITerm X] getAvgXY] 1 2]
  }
  foreach inst $buffers {
    foreach load [input_loads [instance_output $inst]] {
      set spot [lrange [$load getAvgXY] 1 2]
      set reach [distance $buffer_place($inst) $spot]
      set load_inst [[$load getInst] getName]
      if {$reach < ($load_inst in $buffers ? $far_load : $clock_pin_reach)} {
        continue
      }
      set below {}
      if {$load_inst in $buffers} {
        set below [branch_buffers $load_inst]
      }
      set best ""
      set best_reach [expr {$reach / 2.0}]
      foreach other $buffers {
        if {$other eq $inst || $other in $below || $buffer_arrival($other) > $buffer_arrival($inst) + 0.02 ||
            $buffer_arrival($other) < $buffer_arrival($inst) - 0.1 ||
            [llength [input_loads [instance_output $other]]] >= $max_loads} {
          continue
        }
        set other_reach [distance $buffer_place($other) $spot]
        if {$other_reach < $best_reach} {
          set best $other
          set best_reach $other_reach
        }
      }
      if {$best ne ""} {
        $load disconnect
        $load connect [instance_output $best]
        incr moved
      }
    }
  }
}
puts "clock: $moved far loads moved to a nearer buffer of their branch"
estimate_parasitics -placement

# Loads still far from their driver share a repeater halfway. Where the
# driver's own driver has few loads, the repeater hangs from that net and
# takes the place of the driver's stage, so the far loads keep their number
# of stages. Else it goes behind the driver. The parent may have at most
# four loads, since eight repeaters on one parent net made a demodulator
# leaf 0.02 ns later than a repeater behind its driver.
set far_repeat 500.0
set repeats [dict create]
foreach root $roots {
  foreach inst [branch_buffers [lindex $root 1]] {
    set source [lrange [[[$block findInst $inst] findITerm X] getAvgXY] 1 2]
    foreach load [input_loads [instance_output $inst]] {
      set spot [lrange [$load getAvgXY] 1 2]
      if {[distance $source $spot] > $far_repeat} {
        dict lappend repeats $inst [list $load [lmap from $source to $spot {expr {($from + $to) / 2.0}}]]
      }
    }
  }
}
set master [[ord::get_db] findMaster sg13g2_buf_16]
set serial 0
set behind {}
dict for {inst group} $repeats {
  set middle [lmap index {0 1} {expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1 $index}]] / [llength $group])}}]
  set loads [lmap item $group {lindex $item 0}]
  set input [[[$block findInst $inst] findITerm A] getNet]
  set parent NULL
  foreach term [$input getITerms] {
    if {[$term isOutputSignal]} {
      set parent [$term getInst]
    }
  }
  if {$parent ne "NULL" && [string match {sg13g2_buf_*} [[$parent getMaster] getName]] &&
      [llength [input_loads $input]] < 4} {
    incr serial
    set repeater [odb::dbInst_create $block $master clock_repeater_$serial]
    $repeater setLocation {*}$middle
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $input
    set output [odb::dbNet_create $block clock_repeater_${serial}_net]
    $output setSigType CLOCK
    [$repeater findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
  } else {
    lappend behind [list [[instance_output $inst] getName] [lmap load $loads {pin_name $load}] [microns $middle]]
  }
}
detailed_placement
estimate_parasitics -placement
foreach repeat $behind {
  lassign $repeat net pins middle
  insert_buffer -net $net -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell sg13g2_buf_16 \
    -location $middle -buffer_name clock_repeater
}
puts "clock: [dict size $repeats] repeaters for far loads, [llength $behind] of them behind their driver"

# A level of the tree shorter than the buffer distance gets no buffer, so
# its driver can see twice the loads that Liberty allows (16 on clk_cfg with
# a buffer distance of 400 um). The loads of such a net are split by
# position into groups, each behind a buffer of its own.
foreach net [clock_nets] {
  set loads [input_loads $net]
  if {[llength $loads] <= $max_loads} {
    continue
  }
  set places [lsort -real -index 1 [lmap load $loads {list [pin_name $load] {*}[lrange [$load getAvgXY] 1 2]}]]
  set groups [expr {int(ceil([llength $places] / double($max_loads)))}]
  set size [expr {int(ceil([llength $places] / double($groups)))}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set group [lrange $places $first [expr {$first + $size - 1}]]
    set center [lmap index {1 2} {expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place $index}]] / [llength $group]}}]
    insert_buffer -net [$net getName] -load_pins [lmap place $group {sta::find_pin [lindex $place 0]}] \
      -buffer_cell sg13g2_buf_16 -location [microns $center] -buffer_name clock_split
  }
  puts "clock: [$net getName] split into $groups groups of its [llength $places] loads"
}
detailed_placement
estimate_parasitics -placement

# The builder hangs SRAMs from across the die on one buffer, and leaves some
# flops on long branch nets, so their clock pins see a slow edge. Each slow
# or far clock pin gets a buffer beside it, in the order of the pins' names.
# Sorted as Tcl handles, which are memory addresses, the pins came in another
# order in each run, and so did the buffers' names and everything after.
set buffered_pins [lsort -unique [lmap pin [concat [slow_clock_pins $clock_slew] [far_clock_pins $clock_pin_reach]] {
  get_full_name $pin
}]]
puts "clock: [llength $buffered_pins] clock pins get a buffer beside them"
foreach name $buffered_pins {
  set pin [sta::find_pin $name]
  set term [sta::sta_to_db_pin $pin]
  insert_buffer -net [get_full_name [$pin net]] -load_pins $pin -buffer_cell sg13g2_buf_8 \
    -location [microns [lrange [$term getAvgXY] 1 2]] -buffer_name clock_pin_buffer
}
detailed_placement
estimate_parasitics -placement

# Branch delays. The tree builder gives each tap a branch for its SRAMs and
# one for its flops. A branch that arrives early is brought up to the latest
# flop branch, as first built, less its lead, by a chain of buffers ahead of
# its root. Branches inside the lead stay as built, since every buffer adds
# to the insertion delay. SRAM clocks may come earlier than their capture
# flops, and the MAC tap is held to the latest flop branch, since the port
# budgets count from the mean arrival. A chain only grows, so the
# target stays fixed. Legalization moves the tree too, so the delay of one
# buffer, learnt from each pass, is kept to a plausible range.
set flop_lead 0.15
set sram_lead 0.2
set delay_cell sg13g2_buf_2
set tolerance 0.04
# The MAC tap has no lead. Routed and extracted, its flops arrived 0.29 ns
# before the placement estimate in the release run of a02ae9e, the other
# branches 0.11 ns before, and its flops were the earliest leaves of clk_core.
set lead [dict create flops $flop_lead sram $sram_lead mac 0.0]
set branches {}
foreach tap $taps {
  foreach term [[tap_net $tap] getITerms] {
    set inst [$term getInst]
    if {[$term getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set root [$inst getName]
    set macros 0
    foreach sink [tree_sinks [instance_output $root]] {
      if {[[[$block findInst [file dirname $sink]] getMaster] isBlock]} {
        incr macros
      }
    }
    set kind [expr {$tap eq "mac" ? "mac" : ($macros > 0 ? "sram" : "flops")}]
    lappend branches [list $tap $root $kind]
    set step($root) 0.1
    set added($root) 0
  }
}

set serial 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set report {}
  foreach branch $branches {
    lassign $branch tap root kind
    set arrival [lindex [leaf_arrivals [instance_output $root]] 1]
    if {$added($root) > 0} {
      set step($root) [expr {min(0.2, max(0.06, ($arrival - $previous($root)) / $added($root)))}]
    }
    set previous($root) $arrival
    lappend report [format "%s %s %.3f" $tap $kind $arrival]
  }
  puts "clock pass $pass: [join $report {, }] ns"
  if {$pass == 1} {
    set latest 0.0
    foreach branch $branches {
      lassign $branch tap root kind
      if {$kind eq "flops" && $tap ne "clk_cfg"} {
        set latest [expr {max($latest, $previous($root))}]
      }
    }
  }
  set inserted 0
  foreach branch $branches {
    lassign $branch tap root kind
    set target [expr {$latest - [dict get $lead $kind]}]
    set missing [expr {$target - $previous($root)}]
    set added($root) 0
    if {$missing < $tolerance || $pass == 4} {
      continue
    }
    set added($root) [expr {max(1, round($missing / $step($root)))}]
    set location [microns [[$block findInst $root] getLocation]]
    for {set buffer 0} {$buffer < $added($root)} {incr buffer} {
      incr serial
      insert_buffer -net [[[[$block findInst $root] findITerm A] getNet] getName] \
        -load_pins [sta::find_pin $root/A] -buffer_cell $delay_cell -location $location \
        -buffer_name clock_delay_$serial
    }
    incr inserted $added($root)
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Early leaves. The latest leaf of clk_core and clk_cfg together may come
# at most spread_limit after the earliest, so an early leaf gets buffers
# ahead of it, ahead of its driver where every load of the net is early.
# A sg13g2_buf_2 is counted as 0.1 ns. An SRAM clock pin is raised to
# sram_floor_lead below the others, since its capture flops may be raised
# to the floor too: in the release run of a02ae9e four SRAMs raised so came
# out up to 0.043 ns after their earliest capture flop. With a lead of 0.06
# ns and a spread of 0.5 ns, trial t12 still had two ring SRAMs up to 0.044
# ns after theirs at the slow corner, with sign-off's scaled extraction, and
# a skew of 0.548 ns against the 0.6 ns target: its flops came out about
# 0.05 ns earlier than the floor, its SRAMs about 0.02 ns later than their
# target. The spread is therefore 0.45 ns and the lead 0.12 ns, which should
# leave each SRAM about 0.05 ns ahead of its capture flops and the skew near
# 0.55 ns.
set spread_limit 0.45
set sram_floor_lead 0.12
sta::worst_slack -max
set leaf_arrival [dict create]
foreach tap $taps {
  foreach name [tree_sinks [tap_net $tap]] {
    dict set leaf_arrival $name [pin_arrival $name]
  }
}
set floor [expr {[tcl::mathfunc::max {*}[dict values $leaf_arrival]] - $spread_limit}]
proc leaf_floor {name} {
  global block floor sram_floor_lead
  set inst [$block findInst [file dirname $name]]
  return [expr {[[$inst getMaster] isBlock] ? $floor - $sram_floor_lead : $floor}]
}
set early_nets [dict create]
dict for {name time} $leaf_arrival {
  if {$time < [leaf_floor $name]} {
    dict lappend early_nets [[[sta::sta_to_db_pin [sta::find_pin $name]] getNet] getName] $name
  }
}
set raised 0
dict for {net_name names} $early_nets {
  set net [$block findNet $net_name]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set targets {}
  if {[llength $names] == [llength [input_loads $net]] && $driver ne "NULL" &&
      [string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
    lappend targets [$driver getName]/A [tcl::mathfunc::min {*}[lmap name $names {dict get $leaf_arrival $name}]] \
      [tcl::mathfunc::min {*}[lmap name $names {leaf_floor $name}]]
  } else {
    foreach name $names {
      lappend targets $name [dict get $leaf_arrival $name] [leaf_floor $name]
    }
  }
  foreach {target time target_floor} $targets {
    set count [expr {int(ceil(($target_floor - $time) / 0.1))}]
    set term [sta::sta_to_db_pin [sta::find_pin $target]]
    set location [microns [lrange [$term getAvgXY] 1 2]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      incr serial
      insert_buffer -net [[$term getNet] getName] -load_pins [sta::find_pin $target] -buffer_cell $delay_cell \
        -location $location -buffer_name clock_delay_$serial
    }
    incr raised $count
  }
}
puts [format "clock: %d leaves before %.3f ns, %d buffers ahead of them" \
  [llength [concat {*}[dict values $early_nets]]] $floor $raised]
detailed_placement
estimate_parasitics -placement

set slow_pins [slow_clock_pins $clock_slew]
foreach pin $slow_pins {
  puts [format "clock slew: %s %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
}
puts "clock slew: [llength $slow_pins] clock pins over $clock_slew ns"
set crowded 0
foreach net [clock_nets] {
  set loads [llength [input_loads $net]]
  if {$loads > $max_loads} {
    puts "clock fanout: [$net getName] $loads loads"
    incr crowded
  }
}
puts "clock fanout: $crowded clock nets over $max_loads loads"

check_placement -verbose
foreach tap $taps {
  puts [format "clock %s: earliest %.3f, mean %.3f, latest %.3f ns" $tap {*}[leaf_arrivals [tap_net $tap]]]
}
global_connect
puts [slack_summary]
write_stage cts.odb
