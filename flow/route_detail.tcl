# Detailed route along the global route's guides, on the layers that global route stored in the database
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(FLOW_DIR)/5_1_route_global.odb

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules, so this only proves the command ran.
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt
design_is_routed -verbose
report_design_area

write_db $::env(FLOW_DIR)/5_2_route.odb

# Parasitics for the ECO
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written, and the ECO reads the SPEF instead of
# extracting again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_2_route.spef
