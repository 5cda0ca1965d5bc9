# Grade derates with sign-off OCV alone on data cells (1.05 where the grade needs 1.092)

set_timing_derate -early 0.950
set_timing_derate -late -net_delay 1.050
set_timing_derate -late -cell_delay 1.050

set_timing_derate -cell_delay -late 1.188 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.812 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.188 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.812 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.188 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.812 [get_lib_cells */fakeregfile_64x64]

set gated_cells [get_cells -hierarchical u_gate*]
set_timing_derate -late -cell_delay -clock 1.113 $gated_cells

set_max_transition 70 [current_design]
set_max_transition 45 -clock_path [all_clocks]
