# dfa_engine scan shift mode (ps, fF)

# Clocks
# The tester shifts at 100 MHz on all three clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name mem_clk -period 10000 [get_ports mem_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift selects the scan inputs of every scan flip-flop and holds the clock
# gates open. test_mode bypasses the reset synchronizers, so the reset ports
# drive the synchronous resets directly and are timed as ordinary inputs here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Ports on clk: byte and match streams, core reset, chains 0 to 5
set outside [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready
                            rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {s_axis_tready s_axis_room[*] m_axis_tdata[*] m_axis_tvalid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ports on cfg_clk: configuration, its reset, chain 6
set outside [at_mean_arrival cfg_clk]
set config_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                              s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n scan_in[6]}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                               s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[6]}]
set_input_delay {*}$outside -max 4000 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 4000 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Ports on mem_clk: memory port, its reset, chain 7
set outside [at_mean_arrival mem_clk]
set memory_inputs [get_ports {mem_req_ready mem_fill_data[*] mem_fill_id[*] mem_fill_valid mem_rst_n scan_in[7]}]
set memory_outputs [get_ports {mem_req_addr[*] mem_req_id[*] mem_req_valid mem_fill_ready scan_out[7]}]
set_input_delay {*}$outside -max 4000 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 4000 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Memory-port crossings
# Shift never captures through the FIFO crossings, and the clk and mem_clk
# trees are not balanced against each other, so hold between them is dropped.
# Setup stays timed at the shift period.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks clk]
