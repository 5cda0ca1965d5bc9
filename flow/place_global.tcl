# Global placement, timing driven
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_db $::env(FLOW_DIR)/2_3_pdn.odb
source flow/constraints.tcl

# Port buffers
# Synthesis buffers and the scan enable tree stay. Without them the
# timing-driven placer repairs nets of several thousand loads at every
# timing iteration, which took over 15 minutes without finishing one.
buffer_ports -inputs -outputs

# Pins from a first placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area

write_db $::env(FLOW_DIR)/3_1_place_global.odb
