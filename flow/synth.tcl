# Synthesis of caloocan_rx with Yosys and read_slang
yosys -import
source flow/settings.tcl

# views of the kit's cells and SRAMs
read_liberty -lib $cell_libs(slow)
foreach master $macro_masters {
  read_liberty -lib $kit/sg13g2_sram/lib/${master}_$macro_corner(slow).lib
}

# RTL
read_slang -D SYNTHESIS --top $design -G NUM_ACS=$num_acs {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flat
synth -top $design -flatten -noabc -nofsm -run :fine
synth -top $design -noabc -nofsm -run fine:check
chformal -remove
delete t:\$print

# Flops are named after the register they hold (u_unit.name_reg), so that the
# constraints and the scan stitching can find them.
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# technology mapping
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_libs(slow) {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load [expr {$synth_load_ff / 1000.0}]"
close $file
abc -script $abc_script -liberty $cell_libs(slow) {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# checks and netlist
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat -liberty $cell_libs(slow)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
