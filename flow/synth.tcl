# Synthesis of caloocan_rx with Yosys and read_slang
# SYNTH_TOP names one unit instead of the whole block, for the unit
# co-simulation of scripts/unit_cosim.py; BUILD then names its folder.
yosys -import
source flow/settings.tcl
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set parameters [expr {$top eq $design ? [list -G NUM_ACS=$num_acs] : {}}]

# views of the kit's cells and SRAMs
read_liberty -lib $cell_libs(slow)
foreach master $macro_masters {
  read_liberty -lib $kit/sg13g2_sram/lib/${master}_$macro_corner(slow).lib
}

# RTL
read_slang -D SYNTHESIS --top $top {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat: the coarse steps of Yosys's synth, written out so
# that peepopt is left out. Its shiftadd rule rewrites a part-select whose
# index is a truncated sum (A[8*{s[4:0],1'b0} +: 8] with s = 6'(64 g + 25))
# into a wrong select: the add-compare-select array then took the wrong
# predecessor metrics, and every packet of MCS 4 to 7 failed in gate-level
# simulation (runs/netlist_mismatch.rst, tests/cases/peepopt_shiftadd).
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
# the fault trial of scripts/unit_cosim.py puts the pass back
if {[info exists ::env(SYNTH_PEEPOPT)]} {
  peepopt
}
opt_clean
alumacc
share
opt
# Memories keep the RTL's words and flops, since sign-off's rtl check pairs
# registers by name. Widened words renamed their flops (average_real[1][0]
# held word 8), and a step flop pulled into the sine ROM's read port came back
# after the ROM as u_demod.u_sine.rising.
memory -nomap -nowiden -nordff
opt_clean
synth -top $top -noabc -nofsm -run fine:check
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
