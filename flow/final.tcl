# Filler, final database, DEF, netlist, GDS and SPEF, then extracted timing at SS and FF
set_thread_count $::env(BACKEND_THREADS)

read_db $::env(FLOW_DIR)/$::env(FINAL_INPUT).odb

# Net names
# insert_buffer, given one name for -buffer_name and -net_name, names the new
# buffer's output net after the buffer, and a Verilog netlist cannot hold a
# cell and a wire of one name (the nineteenth pass's sign-off netlist had 905,
# and Yosys stopped on them). Each such net takes the suffix _net here, with a
# number if that name is taken too.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new_name ${name}_net
  set suffix 0
  while { [$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL" } {
    incr suffix
    set new_name ${name}_net$suffix
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 162 "$renamed nets renamed that shared a cell's name"
source flow/corners.tcl
source scripts/report_clocks.tcl

set ::clock_tree_built 1
read_functional_sdc final_sdc.log

# Fill every row
filler_placement $::env(FILL_MASTERS)
check_placement -verbose -report_file_name $::env(REPORT_DIR)/final_placement.rpt
global_connect

# Database, DEF and netlist
# These are written before extraction, which drops the router's patches.
set final $::env(FLOW_DIR)/6_final
write_db $final.odb
write_def $final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [get_lib_cells -quiet */[$master getName]] == "" } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# GDS
# The technology file's LEF paths count from the DEF's folder, so it is made
# for build/dfa_engine. The fakeram views have no GDS and stay black boxes.
set tech_file $::env(FLOW_DIR)/6_final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(KLAYOUT_TECH) \
  --output $tech_file --reference-dir $::env(FLOW_DIR) \
  --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
exec $::env(KLAYOUT) -zz -rd design_name=$::env(DESIGN) -rd in_def=$final.def -rd in_files=$::env(CELL_GDS) \
  -rd seal_file= -rd out_file=$final.gds -rd tech_file=$tech_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $::env(FLOW_DIR)/logs/6_final_gds.log

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. It
# is read for each corner, since one read leaves the fast corner's hold off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef -corner ss $final.spef
read_spef -corner ff $final.spef

# Reports
report_corner_timing final_timing.rpt
report_clock_tree final_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/final_electrical.rpt
report_design_area
report_cell_usage -file $::env(REPORT_DIR)/final_cells.rpt
