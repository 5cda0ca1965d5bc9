# Libraries, constraints and parasitics estimate for the placement stages
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Constraints
# OpenSTA only warns about a name that matches nothing, so the warnings are
# collected while the SDC is read and any of them stops the stage.
tee -file $::env(REPORT_DIR)/sdc_read.log -quiet [list read_sdc $::env(FUNC_SDC)]
set sdc_log [open $::env(REPORT_DIR)/sdc_read.log]
set sdc_messages [read $sdc_log]
close $sdc_log
set sdc_warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-[0-9]+.*$} $sdc_messages]
foreach warning $sdc_warnings {
  puts $warning
}
if { [llength $sdc_warnings] > 0 } {
  utl::error FLW 40 "[llength $sdc_warnings] warnings while reading $::env(FUNC_SDC)"
}

# Unconstrained endpoints and ports without delays
tee -file $::env(REPORT_DIR)/check_setup.rpt -quiet \
  { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
      -loops -generated_clocks }
set setup_log [open $::env(REPORT_DIR)/check_setup.rpt]
set setup_messages [string trim [read $setup_log]]
close $setup_log
if { $setup_messages != "" } {
  puts $setup_messages
  utl::error FLW 41 "check_setup found unconstrained endpoints or ports, unclocked registers, loops or bad generated clocks"
}

# Parasitics estimate
# Clock wires are estimated on the first trunk layer, as the tree will be
# routed there, in place of the platform's blanket clock figure.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
