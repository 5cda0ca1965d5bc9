# Synthesis of dfa_engine (Yosys, run with yosys -c)
yosys -import

set design $::env(DESIGN)
set out_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)

# Libraries as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
delete {t:$print}

# Generic synthesis
# The kit's full-adder map and synth's own ABC pass are left out, so that the
# one ABC run below maps all logic, adders included, for delay.
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc
opt -purge

# Register names
# Flip-flops take the name of the register bit they drive, so that equivalence
# checking and the scan scripts can find them by name.
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero

# Logic mapping
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(SYNTH_CLOCK_PERIOD)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
check -assert -mapped

# Reports and netlist
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty $::env(DFF_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
