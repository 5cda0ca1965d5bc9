# Electrical repair in every mode
# Both modes hold scan_en and test_mode constant by case analysis, and
# repair_design skips constant nets, which left the scan enable tree with
# 800 ps transitions and the test_mode net with 91 ps. The cases are lifted
# while the design is repaired and set back as func.sdc has them.
# Nets repaired on global-route estimates came out of detailed routing up to
# twice the 70 ps limit (262 pins at SS on the second pass), so they are
# repaired with a margin.
proc repair_design_every_mode { { margin "" } } {
  if { $margin == "" } {
    set margin $::env(SLEW_MARGIN)
  }
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $test_ports
}
