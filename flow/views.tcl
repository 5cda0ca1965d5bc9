# Hand-off views at one corner: the Liberty timing model, and at SS also the abstract LEF, netlist and SDC; the shift SDC alone
set_thread_count $::env(BACKEND_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set cell_libs [dict get [dict create ss $::env(SYNTH_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS) \
  shift $::env(SYNTH_LIBS)] $corner]
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

read_db $::env(FLOW_DIR)/6_final.odb
read_spef $::env(FLOW_DIR)/6_final.spef

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' too, which makes the model's hold look better than
# flat timing does. The chip's own drivers are timed at the top instead.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
set views $::env(FLOW_DIR)/views

# Scan shift constraints, in a session of their own
if { $corner == "shift" } {
  read_sdc constraints/shift.sdc
  write_sdc -no_timestamp $views/$::env(DESIGN)_shift.sdc
  exit
}

read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [get_lib_cells -quiet */[$master getName]] == "" } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$::env(DESIGN).v
  write_sdc -no_timestamp $views/$::env(DESIGN).sdc
}
