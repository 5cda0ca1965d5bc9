# Bad case for the placement stages: clocks, mode and grade only, so no port has a delay
create_clock -name clk -period 1176.5 [get_ports clk]
create_clock -name cfg_clk -period 2353 [get_ports cfg_clk]
create_clock -name mem_clk -period 1250 [get_ports mem_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source constraints/common.sdc
