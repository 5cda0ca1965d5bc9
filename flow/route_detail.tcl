# Detailed route along the global route's guides, on the layers that global route stored in the database
set_thread_count $::env(ROUTE_THREADS)

# The first route reads the global route stage's database, the ECO route the
# ECO stage's (ROUTE_INPUT and ROUTE_OUTPUT name them without .odb).
set route_input [expr { [info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "5_1_route_global" }]
set route_output [expr { [info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "5_2_route" }]
read_db $::env(FLOW_DIR)/$route_input.odb

detailed_route -output_drc $::env(REPORT_DIR)/${route_output}_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules, so this only proves the command ran.
check_antennas -report_file $::env(REPORT_DIR)/${route_output}_antennas.rpt
design_is_routed -verbose
report_design_area

write_db $::env(FLOW_DIR)/$route_output.odb

# Parasitics for the ECO
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written, and the ECO reads the SPEF instead of
# extracting again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/$route_output.spef
