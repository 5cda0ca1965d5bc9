# dfa_engine constraints shared by every mode, sourced after the clocks and case analysis

# Grade derates and transition limits
if {![file exists build/grade/grade.sdc]} {
  error "build/grade/grade.sdc is missing: run 'make grade' from the project root before reading the SDC"
}
source build/grade/grade.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
