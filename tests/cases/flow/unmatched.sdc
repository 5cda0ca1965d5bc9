# Bad case for the placement stages: a constraint on a port that does not exist
source constraints/func.sdc
set_input_delay 100 -clock clk [get_ports s_axis_tuser]
