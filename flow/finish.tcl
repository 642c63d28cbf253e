# Final database, DEF, netlist and GDS
source flow/settings.tcl
read_stage fill.odb
set ::clock_tree_built 1
read_constraints func

# A net named like a cell makes the netlist unreadable for Yosys, which
# stopped sign-off's gate-level runs on clock_repeater_1 of an earlier tree.
# Such nets are renamed.
set cell_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cell_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $cell_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed apart from cells"

# Databases are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/final.v

# GDS: the DEF streamed by KLayout, with the kit's cells and the SRAMs
exec klayout -zz -rd design=$design -rd def_file=$build/final.def -rd gds_file=$build/final.gds \
  -rd tech_file=$klayout_tech -rd layer_map=$layer_map \
  -rd lef_files=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
  -rd gds_files=[join [concat [list $cell_gds] $macro_gds] ,] \
  -r flow/stream_gds.py >@ stdout 2>@ stderr

# picture of the routed block
if {[info exists ::env(IMAGE)]} {
  save_image -width 1400 $::env(IMAGE)
}

# slack on extracted parasitics, with sign-off's capacitance scaling at each corner
define_process_corner -ext_model_index 0 nominal
extract_to_spef $build/final
puts "extracted: [slack_summary]"

# shift in a session of its own, on the same extraction
exec env MODE=shift openroad -no_init -exit flow/report_final.tcl > $build/report_final_shift.log 2>@1
puts [exec grep {^final shift:} $build/report_final_shift.log]
