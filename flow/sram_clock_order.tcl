# SRAM clock order on the routed block. Each SRAM's clock pin should see
# its edge before every flop that captures its read data (the first
# registers reached from its DOUT pins through logic), as the trunk report
# checks. The clock tree aims the SRAMs 0.12 ns below the other leaves at
# placement, but routed and extracted, u_ring3's port B came out 0.064 ns
# after its earliest capture flop in build rel6b. Here, with the routed
# block's extraction loaded, each capture flop that sees its edge less than
# margin after its SRAM's gets delay buffers ahead of its own clock pin.
# A sg13g2_buf_2 beside one flop is counted as 0.08 ns; a second pass
# measures again and adds what is still short, and a third only measures.
# flow/eco.tcl runs it inside its incremental global route, ahead of the
# timing repair, which then repairs the paths that the later clock moves.

proc clock_order_arrival {pin} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  error "sram clock order: no clock arrives at [get_full_name $pin]"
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

proc repair_sram_clock_order {margin} {
  set delay_cell sg13g2_buf_2
  set buffer_delay 0.08
  set srams [sram_captures]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack -max
    set need {}
    set worst 0.0
    foreach sram $srams {
      lassign $sram sram_pin clock_pins
      set sram_time [clock_order_arrival $sram_pin]
      foreach pin $clock_pins {
        set short [expr {$sram_time + $margin - [clock_order_arrival $pin]}]
        if {$short > 0.0} {
          set name [get_full_name $pin]
          if {![dict exists $need $name] || [dict get $need $name] < $short} {
            dict set need $name $short
          }
          set worst [expr {max($worst, $short)}]
        }
      }
    }
    puts [format "sram clock order pass %d: %d capture flops less than %.3f ns after their SRAM, up to %.3f ns short" \
      $pass [dict size $need] $margin $worst]
    if {[dict size $need] == 0 || $pass == 3} {
      break
    }
    dict for {name short} $need {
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
  return $total
}
