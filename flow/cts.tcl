# Clock tree: the clk_core trunk to the regional gates, then a tree on each tap
source flow/settings.tcl
source flow/sram_clock_order.tcl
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

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Leaf pins of a clock net, through the tree's buffers, inverters and bank
# gates
proc tree_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$term getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
        [string match {sg13g2_inv_*} [[$inst getMaster] getName]] ||
        ([[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK")} {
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

# Bank gates sit near the hub too, clocked
# from their regional gate's output ahead of the region's tap (or from the
# hub on the ungated branch), and each gets a tree of its own. A bank's
# flops then see the same stages as the rest of its region, a gate in place
# of the tap's two inverters. Behind a tap of their own beside their banks
# they came 0.5 to 0.8 ns after the region's flops at placement (trial p2),
# which put insertion over 3.0 ns. Their enables come from the units, with
# the time to spare that an early gate clock leaves.
set regional_gates [lmap region $regions {string cat u_cg_$region.u_cell}]
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [$inst getName] ni $regional_gates} {
    lappend bank_gates [$inst getName]
  }
}
# Each stands 50 um from the hub towards the centre of its bank, so that
# the bank's tree and its enable come in from that side: set in rows at
# the hub, the eleven gates, their taps and their enable repairs left the
# global route congested there (GRT-0116, trial p2).
set bank_gate_reach [expr {round(50.0 * $dbu)}]
set bank_gates [lsort $bank_gates]
foreach name $bank_gates {
  set gate [$block findInst $name]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach term [input_loads [[$gate findITerm GCLK] getNet]] {
    lassign [$term getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  set angle [expr {atan2($y_sum / $count - [lindex $hub 1], $x_sum / $count - [lindex $hub 0])}]
  $gate setLocation [expr {round([lindex $hub 0] + $bank_gate_reach * cos($angle))}] \
    [expr {round([lindex $hub 1] + $bank_gate_reach * sin($angle))}]
  set gated_net($name) [[$gate findITerm GCLK] getNet]
}
puts "clock: [llength $bank_gates] bank gates at the hub"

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

# clk_core sinks: the regional gates, the bank gates of the ungated branch,
# the MAC output flops and the ungated branch
set gate_pins [lmap gate [concat $regional_gates $bank_gates] {sta::find_pin $gate/CLK}]
set mac_pins [lmap flop $mac_flops {sta::find_pin $flop/CLK}]
set named [lmap pin [concat $gate_pins $mac_pins] {get_full_name $pin}]
set ungated_pins {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  if {[get_full_name $pin] ni $named} {
    lappend ungated_pins $pin
  }
}
set sinks [llength [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
set clk_core_gates [llength [lmap pin $gate_pins {expr {[[[sta::sta_to_db_pin $pin] getNet] getName] eq "clk_core" ? 1 : [continue]}}]]
if {$sinks != [llength $mac_pins] + $clk_core_gates + [llength $ungated_pins]} {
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
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$gated_net($region) getName]] -filter "direction == input"] {
    if {[file dirname [get_full_name $pin]] ni $bank_gates} {
      lappend loads $pin
    }
  }
  add_tap [$gated_net($region) getName] ${region}_clk_root $loads [$gate getLocation]
  set gated_net($region) [instance_output ${region}_clk_root_tap_second]
}
# Each bank gate gets a tap beside it as well: its long net to the bank,
# driven by the gate cell alone, had a 1.1 ns edge and put the sync queue's
# flops 0.9 ns late (trial p2).
foreach gate $bank_gates {
  set loads [get_pins -of_objects [get_nets [$gated_net($gate) getName]] -filter "direction == input"]
  set name [string map {. _} [file rootname $gate]]_clk
  add_tap [$gated_net($gate) getName] $name $loads [[$block findInst $gate] getLocation]
  set gated_net($gate) [instance_output ${name}_tap_second]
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
foreach gate $bank_gates {
  lappend tap_nets $gated_net($gate)
}
# The builder moves a clock gate whose output net it builds to the centre of
# its sinks, which took the bank gates back beside their banks: they are
# held in place for it.
foreach gate $bank_gates {
  [$block findInst $gate] setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 1 -macro_clustering_max_diameter 50 \
  -distance_between_buffers 300 -apply_ndr none -dont_use_dummy_load -repair_clock_nets
foreach gate $bank_gates {
  [$block findInst $gate] setPlacementStatus PLACED
}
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
set taps [concat $regions $bank_gates {ungated mac clk_cfg}]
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

# SRAM capture subtrees. The SRAM clock order (each SRAM clock pin ahead
# of the flops that capture its read data) is built into the tree: the
# capture flops leave the builder's leaves and hang behind buffers of their
# own on the SRAM's clock net, so they see its edge one or two stages later
# at every corner. Placement estimates of separate branches missed the
# routed order by up to 0.13 ns in the release run of 1d98701, where
# u_estimates came 0.109 ns after its earliest capture flop before the ECO.
# Groups of up to eight flops are split by position, each behind a leaf
# buffer at its centre, and more than eight groups share a buffer per eight.
proc split_by_position {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {($groups / 2) * $size}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_position [lrange $sorted $half end] $size]]
}

proc centre {items} {
  set count [llength $items]
  return [list [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count))}]]
}

proc new_clock_buffer {name cell location input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

# A capture flop behind a bank gate stays on its gate's tree.
proc behind_bank_gate {term} {
  global bank_gates
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getName] in $bank_gates} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set subtree_buffers 0
set emptied 0
set taken [dict create]
foreach sram [sram_captures] {
  lassign $sram sram_pin clock_pins
  set sram_term [sta::sta_to_db_pin $sram_pin]
  set sram_net [$sram_term getNet]
  set stem [string map {. _ / _} [get_full_name $sram_pin]]
  set items {}
  foreach pin $clock_pins {
    set term [sta::sta_to_db_pin $pin]
    if {[dict exists $taken [$term getId]] || [behind_bank_gate $term]} {
      continue
    }
    dict set taken [$term getId] 1
    lappend items [list $term {*}[lrange [$term getAvgXY] 1 2]]
  }
  if {[llength $items] == 0} {
    continue
  }
  set groups [split_by_position $items $max_loads]
  set shares [list [list $sram_net $groups]]
  if {[llength $groups] > 1} {
    set shares {}
    set index 0
    foreach share [split_by_position [lmap group $groups {list $group {*}[centre $group]}] $max_loads] {
      set parent [new_clock_buffer ${stem}_capture_$index sg13g2_buf_8 [centre $share] $sram_net]
      lappend shares [list $parent [lmap item $share {lindex $item 0}]]
      incr subtree_buffers
      incr index
    }
  }
  set index 0
  foreach share $shares {
    lassign $share parent share_groups
    foreach group $share_groups {
      set leaf [new_clock_buffer ${stem}_capture_leaf_$index sg13g2_buf_4 [centre $group] $parent]
      incr subtree_buffers
      incr index
      foreach item $group {
        set term [lindex $item 0]
        set old [$term getNet]
        $term disconnect
        $term connect $leaf
        # a builder leaf left with no load goes
        if {[llength [input_loads $old]] == 0} {
          foreach driver [$old getITerms] {
            if {[$driver isOutputSignal]} {
              odb::dbInst_destroy [$driver getInst]
              incr emptied
            }
          }
          odb::dbNet_destroy $old
        }
      }
    }
  }
}
puts "clock: [dict size $taken] SRAM capture flops behind $subtree_buffers buffers of their SRAM's clock net, $emptied emptied builder leaves removed"
detailed_placement
estimate_parasitics -placement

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

# Drivers sized to their load. The builder characterizes with sg13g2_buf_16
# and puts it on every level, where a leaf drives eight flops within 60 um.
# From the leaves up, each clock buffer of the two lowest levels takes the
# smallest size whose edge at its loads stays within the level's slew at
# the slow corner; a parent is sized after its loads, whose input
# capacitance it then sees. Sized so on every level, the tree's mean
# insertion delay rose from 2.4 to 3.1 ns at placement, since the upper
# levels drive long wires; they keep the builder's size, as do the trunk,
# the hub, and the repeaters and splits, which drive a long wire each: a
# repeater sized to sg13g2_buf_4 made two clk_cfg synchronizer flops 0.37 ns
# later than the rest of their tree.
set clock_buffer_slew {1 0.12 2 0.08}
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc buffer_height {name heights} {
  upvar $heights height
  if {[info exists height($name)]} {
    return $height($name)
  }
  set level 1
  foreach term [input_loads [instance_output $name]] {
    set load [$term getInst]
    if {[string match {sg13g2_buf_*} [[$load getMaster] getName]]} {
      set level [expr {max($level, 1 + [buffer_height [$load getName] height])}]
    }
  }
  set height($name) $level
  return $level
}
proc load_slew {name} {
  set worst 0.0
  foreach term [input_loads [instance_output $name]] {
    set worst [expr {max($worst, [get_property [sta::find_pin [pin_name $term]] slew_max])}]
  }
  return $worst
}
set sizable {}
foreach net [clock_nets] {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
        ![string match clk_core_trunk_* [$inst getName]] && ![string match clk_core_hub* [$inst getName]] &&
        ![string match clock_repeater* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
      lappend sizable [$inst getName]
    }
  }
}
foreach name $sizable {
  lappend ordered [list $name [buffer_height $name height]]
}
# A replaced cell takes the estimated wires off the nets at its inputs, and
# a slew measured on such a net counts its pins alone: sized so, level by
# level without a new estimate, 2,918 of 2,923 buffers came out
# sg13g2_buf_4 in the release run rel15, and clkbuf_3_7__f_clk_adc drove
# 1.2 mm to four leaves with 0.44 ns of slew, 0.44 ns of skew inside
# clk_adc that missed hold in shift. The wires are estimated again before
# each level.
set sizes [dict create]
dict for {level slew} $clock_buffer_slew {
  estimate_parasitics -placement
  foreach item $ordered {
    lassign $item name item_level
    if {$item_level != $level} {
      continue
    }
    foreach cell $clock_buffer_sizes {
      replace_cell $name $cell
      if {[load_slew $name] <= $slew} {
        break
      }
    }
    dict incr sizes $cell
  }
}
puts "clock: [tcl::mathop::+ {*}[dict values $sizes]] buffers sized: [join [lmap {cell count} $sizes {format "%d %s" $count $cell}] {, }]"
detailed_placement
estimate_parasitics -placement

# Branch delays. The tree builder gives each tap a branch for its SRAMs and
# one for its flops, and each tap of bank gates is a branch too. A branch
# that arrives early is brought up to the latest flop branch, as first
# built, less a small lead, by a chain of buffers ahead of its root. An SRAM
# branch now carries the SRAMs' capture flops, so it is aimed like a flop
# branch. With a lead of 0.15 ns, as before, the branches' means spread by
# up to 0.15 ns, and 7,815 leaves then took early-leaf buffers in the
# release run of 1d98701; a chain ahead of a branch root costs a few buffers
# where those cost one or more a leaf net. The MAC tap is held to the
# latest flop branch, since the port budgets count from the mean arrival. A
# chain only grows, so the target stays fixed. Legalization moves the tree
# too, so the delay of one buffer, learnt from each pass, is kept to a
# plausible range.
set flop_lead 0.05
set delay_cell sg13g2_buf_2
set tolerance 0.04
# The MAC tap has no lead. Routed and extracted, its flops arrived 0.29 ns
# before the placement estimate in the release run of a02ae9e, the other
# branches 0.11 ns before, and its flops were the earliest leaves of clk_core.
set lead [dict create flops $flop_lead sram $flop_lead mac 0.0]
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

# Late leaves. A few leaves far from their tree set the floor of every
# other leaf: the two flops of clk_cfg's copy of the core reset
# synchronizer, 720 um from their repeater, came 0.36 ns after the 99th
# percentile of the leaves of clk_core and clk_cfg, and 10,160 leaves then
# took early-leaf buffers. The highest buffer above such leaves whose
# leaves are all late takes its input one level up the tree, one stage
# earlier, as long as its leaves stay after the percentile and the net
# above has a load to spare.
set late_margin 0.1
proc clock_leaf_arrivals {} {
  global taps
  sta::worst_slack -max
  set arrivals [dict create]
  foreach tap $taps {
    foreach name [tree_sinks [tap_net $tap]] {
      dict set arrivals $name [pin_arrival $name]
    }
  }
  return $arrivals
}

set leaf_arrival [clock_leaf_arrivals]
set times [lsort -real [dict values $leaf_arrival]]
set percentile [lindex $times [expr {int(0.99 * [llength $times])}]]
set late_leaves [dict filter $leaf_arrival script {name time} {expr {$time > $percentile + $late_margin}}]
set pulled {}
foreach name [lsort [dict keys $late_leaves]] {
  set head ""
  set inst [net_driver [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]]
  while {$inst ne "NULL" && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
    set below [tree_sinks [instance_output [$inst getName]]]
    if {[llength [lmap leaf $below {if {[dict exists $late_leaves $leaf]} continue; set leaf}]] > 0} {
      break
    }
    set head $inst
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  if {$head eq "" || [$head getName] in $pulled} {
    continue
  }
  lappend pulled [$head getName]
  set leaves [tree_sinks [instance_output [$head getName]]]
  for {set move 0} {$move < 3} {incr move} {
    set parent [net_driver [[$head findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match {sg13g2_buf_*} [[$parent getMaster] getName]]} {
      break
    }
    set above [[$parent findITerm A] getNet]
    if {[llength [input_loads $above]] >= $max_loads} {
      break
    }
    [$head findITerm A] disconnect
    [$head findITerm A] connect $above
    sta::worst_slack -max
    if {[tcl::mathfunc::max {*}[lmap leaf $leaves {pin_arrival $leaf}]] <= $percentile} {
      break
    }
  }
  puts [format "clock late leaves: %s, %d leaves, now latest %.3f ns" [$head getName] [llength $leaves] \
    [tcl::mathfunc::max {*}[lmap leaf $leaves {pin_arrival $leaf}]]]
}
puts [format "clock: %d leaves over %.3f ns, %d buffers moved up the tree" [dict size $late_leaves] \
  [expr {$percentile + $late_margin}] [llength $pulled]]
detailed_placement
estimate_parasitics -placement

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
# target. The spread was therefore 0.45 ns and the lead 0.12 ns. Since the
# capture flops hang behind their SRAM's clock net, the routed leads came
# out larger than the floor lead (0.209 ns slow, 0.084 ns fast at the least
# in the release run of dfbb3f6). The routed skew was spread and lead plus
# the routing's delay on the latest leaf: 0.591 ns there, and 0.673 ns in
# trial p6, whose latest flop came 0.10 ns later than its estimate here
# while its earliest SRAM pin kept its estimate. The spread is now 0.38 ns
# and the lead 0.07 ns, which take 0.12 ns from the estimated skew: on
# p6's placement 1,590 leaves, with 461 buffers, come before the floor,
# against 86 leaves and 79 buffers before.
set spread_limit 0.38
set sram_floor_lead 0.07
set leaf_arrival [clock_leaf_arrivals]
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
