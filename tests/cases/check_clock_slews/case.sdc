# Clock of the clock-slew check's cases, with the block's clock-path limit (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_max_transition 45 -clock_path [all_clocks]
