# Weak drivers on long nets in the ECO. After sizing, the worst routed
# paths still run through cells with no larger size on long wires: in the
# release run of 3be5d5e to 792765b, u_decoder.u_output's bit_count[10] to
# word_data[28] through a sg13g2_nand3_1 on 71 fF and a sg13g2_nor2_2 on
# 164 fF, with about 1 ns of slew each, -0.120 ns at sign-off. The repair's
# own buffer moves build their trees from the global routes and fail on the
# routed block (runs/eco.rst), so each driver on the worst paths (slack
# under slack_limit, path_count paths) whose output slew passes slew_limit
# gets a buffer_cell beside it, placed where the driver's pin stands, that
# takes over all of its net's loads. insert_buffer needs no global route.

proc isolate_weak_drivers {slack_limit slew_limit path_count buffer_cell} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -slack_max $slack_limit -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[get_property $pin slew_max] > $slew_limit} {
        dict set drivers [get_full_name $pin] [$net getName]
      }
    }
  }
  dict for {name net_name} $drivers {
    set term [sta::sta_to_db_pin [sta::find_pin $name]]
    set location [lmap value [lrange [$term getAvgXY] 1 2] {ord::dbu_to_microns $value}]
    insert_buffer -net $net_name -buffer_cell $buffer_cell -location $location -buffer_name eco_isolate
  }
  return [dict size $drivers]
}
