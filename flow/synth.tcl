# Synthesis of lanarkite_ra with yosys (run as yosys -c)
yosys -import

source flow/settings/design.tcl
source flow/settings/synth.tcl
set out_dir $::env(BUILD_DIR)

# Kit views
read_liberty -lib {*}[lindex $liberty(slow) 0]
foreach lib [lrange $liberty(slow) 1 end] {
  read_liberty -lib $lib
}

# RTL
read_slang --top $design_top -G NUM_CODERS=$num_coders {*}$rtl_files
hierarchy -check -top $design_top

# Assertions stay in simulation
chformal -remove

# Generic synthesis
synth -flatten -top $design_top -run :fine

# Parallel-prefix adders
# The generic map gives ripple carries that miss the clock in the predictor and selector, so adders
# are mapped to Kogge-Stone prefix trees here.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design_top -run fine:check
opt -purge

# Keep register names so that equivalence matches flops by name
splitnets
yosys rename -wire t:*DFF*

# Technology mapping
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set slow_cells [lindex $liberty(slow) 0]
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt
setundef -zero
set constr [open [file join $out_dir abc.constr] w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
abc -liberty $slow_cells {*}$dont_use_args -D $clock_period_ps -constr [file join $out_dir abc.constr]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Checks and netlist
tee -o [file join $out_dir reports synth_check.txt] check
tee -o [file join $out_dir reports synth_stat.txt] stat -liberty $slow_cells
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
