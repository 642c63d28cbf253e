# SRAM clock order on the routed block. Each SRAM's clock pin should see
# its edge before every flop that captures its read data (the first
# registers reached from its DOUT pins through logic), as the trunk report
# checks. The clock tree aims the SRAMs 0.12 ns below the other leaves at
# placement, but routed and extracted, u_ring3's port B came out 0.064 ns
# after its earliest capture flop in build rel6b. Here, with the routed
# block's extraction loaded, each capture flop that sees its edge less than
# margin after its SRAM's gets delay buffers ahead of its own clock pin.
# A sg13g2_buf_2 beside one flop is counted as 0.08 ns; each pass measures
# again and mends what is still short, and the fifth only measures.
# Both corners are measured, the fast one with half the margin and half the
# buffer delay: measured at the slow corner alone, u_estimates' port came
# 0.001 ns after its earliest capture flop at the fast corner in run rel11.
#
# An SRAM that is late is first brought earlier: the delay buffers that the
# clock tree put ahead of its pin alone (flow/cts.tcl's early leaves, sized
# on placement estimates) take a stronger size, sg13g2_buf_8. Every net
# stays as it is, so the extraction read here stays true for them. Only what
# is still short then raises its capture flops. In run rel11, u_estimates'
# port had two such buffers (0.34 ns at the slow corner) ahead of its pin;
# the ECO raised its capture flops instead, and in trial t2, raised for both
# corners, they became clk_core's latest leaves (skew 0.624 ns against 0.6).
# Two earlier ways of bringing it earlier failed: removing one of the
# buffers (remove_buffers) crashed the detailed router's pin access after the
# ECO (signal 11 in FlexGCWorker::initDesign, run rel12c), and bypassing it
# (its load moved to its input net) left the moved net without extraction in
# this session, which timed the port at 2.220 ns where the routed block had
# 2.467 ns, 0.005 ns after its earliest capture flop (run rel13). Sized up,
# in trial t4, u_estimates' port came 0.076 ns earlier at the slow corner on
# rel11's database.
# flow/eco.tcl runs it inside its incremental global route, ahead of the
# timing repair, which then repairs the paths that the later clock moves.

proc clock_order_arrival {pin corner} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  error "sram clock order: no clock arrives at [get_full_name $pin] at the $corner corner"
}

# Capture flops of each SRAM clock pin: {sram_pin arrival {flop_clock_pin ...}}
proc sram_captures {} {
  set block [ord::get_db_block]
  set register_clock {}
  foreach pin [sta::all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    dict set register_clock [$inst getName] $pin
  }
  set result {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {![regexp {^([AB])_CLK$} $name match side] || [$term getNet] eq "NULL"} {
        continue
      }
      set sram_pin [sta::find_pin [$inst getName]/$name]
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
          if {[dict exists $register_clock [$cell getName]]} {
            dict set captures [$cell getName] [dict get $register_clock [$cell getName]]
            continue
          }
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      lappend result [list $sram_pin [dict values $captures]]
    }
  }
  if {[llength $result] == 0} {
    error "sram clock order: no SRAM clock pin found"
  }
  return $result
}

# The delay buffers ahead of one SRAM clock pin alone: going up from the
# pin, each driver on a net with one load (antenna diodes aside), and of
# those the tree's delay buffers (clock_delay_*, sg13g2_buf_2), nearest the
# pin first.
proc sram_own_delays {sram_pin} {
  set net [[sta::sta_to_db_pin $sram_pin] getNet]
  set own {}
  while {$net ne "NULL"} {
    set driver NULL
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match clock_delay_* [$driver getName]] && [[$driver getMaster] getName] eq "sg13g2_buf_2"} {
      lappend own [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $own
}

proc repair_sram_clock_order {margin} {
  set block [ord::get_db_block]
  set delay_cell sg13g2_buf_2
  set strong_cell sg13g2_buf_8
  set scale {slow 1.0 fast 0.5}
  set buffer_delay 0.08
  set srams [sram_captures]
  set total 0
  set sized 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    sta::worst_slack -max
    set need {}
    set late {}
    set worst 0.0
    foreach sram $srams {
      lassign $sram sram_pin clock_pins
      set sram_name [get_full_name $sram_pin]
      dict for {corner factor} $scale {
        set sram_time [clock_order_arrival $sram_pin $corner]
        foreach pin $clock_pins {
          set short [expr {($sram_time + $factor * $margin - [clock_order_arrival $pin $corner]) / $factor}]
          if {$short > 0.0} {
            set name [get_full_name $pin]
            if {![dict exists $need $name] || [dict get $need $name] < $short} {
              dict set need $name $short
            }
            dict lappend late $sram_name $name
            set worst [expr {max($worst, $short)}]
          }
        }
      }
    }
    puts [format "sram clock order pass %d: %d capture flops less than %.3f ns (slow) after their SRAM, up to %.3f ns short" \
      $pass [dict size $need] $margin $worst]
    if {[dict size $need] == 0 || $pass == 5} {
      break
    }
    # late SRAMs first: their own delay buffers take a stronger size, which
    # leaves every net and its extracted parasitics as they are
    set pulled {}
    dict for {sram_name names} $late {
      set own [sram_own_delays [sta::find_pin $sram_name]]
      if {[llength $own] == 0} {
        continue
      }
      set sram_time [clock_order_arrival [sta::find_pin $sram_name] slow]
      foreach buffer $own {
        replace_cell $buffer $strong_cell
      }
      puts [format "sram clock order: %s at %.3f ns (slow), %s sized to %s" $sram_name $sram_time [join $own {, }] $strong_cell]
      incr sized [llength $own]
      lappend pulled {*}$names
    }
    # capture flops of the other late SRAMs
    dict for {name short} $need {
      if {$name in $pulled} {
        continue
      }
      set count [expr {int(ceil($short / $buffer_delay))}]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set pin [sta::find_pin $name]
        set term [sta::sta_to_db_pin $pin]
        set location [lmap value [lrange [$term getAvgXY] 1 2] {ord::dbu_to_microns $value}]
        insert_buffer -net [[$term getNet] getName] -load_pins $pin -buffer_cell $delay_cell \
          -location $location -buffer_name clock_order
        incr total
      }
    }
  }
  return "$total delay buffers ahead of SRAM capture flops, $sized sized up ahead of SRAMs"
}
