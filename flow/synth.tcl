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

# Coarse synthesis
# These are synth's own steps with two changes, so that every RTL register keeps its name and encoding
# and sign-off can pair it with a flop. The fsm pass is left out, since it recoded the header encoder's
# state to one-hot. The opt and wreduce passes take -keepdc, so that no flop is merged with an equal one
# or removed as constant (none of ours has an initial value).
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# Parallel-prefix adders
# The generic map gives ripple carries that miss the clock in the predictor and selector, so adders
# are mapped to Kogge-Stone prefix trees here.
techmap -map +/techmap.v -map +/choices/kogge-stone.v

# Fine synthesis
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check
opt -purge -keepdc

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
