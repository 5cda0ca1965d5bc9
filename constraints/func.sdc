# dfa_engine functional mode (ps, fF)

# Clocks
# cfg_clk is divided from clk upstream and rises on every other clk edge, so the
# two are one synchronous pair with aligned waveforms.
create_clock -name clk -period 1176.5 [get_ports clk]
create_clock -name cfg_clk -period 2353 [get_ports cfg_clk]
create_clock -name mem_clk -period 1250 [get_ports mem_clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -setup 70.6 [get_clocks cfg_clk]
set_clock_uncertainty -setup 37.5 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan is off in functional mode. The scan flip-flops take their functional
# inputs, the clock gates their functional enables, and each reset goes through
# its reset_sync instead of the test bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# Byte stream in, clk
set outside [at_mean_arrival clk]
set byte_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid}]
set byte_outputs [get_ports {s_axis_tready s_axis_room[*]}]
set_input_delay {*}$outside -max 420 $byte_inputs
set_input_delay {*}$outside -min 0 $byte_inputs
set_output_delay {*}$outside -max 420 $byte_outputs
set_output_delay {*}$outside -min 0 $byte_outputs

# Match stream out, clk
set match_inputs [get_ports m_axis_tready]
set match_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$outside -max 470 $match_inputs
set_input_delay {*}$outside -min 0 $match_inputs
set_output_delay {*}$outside -max 470 $match_outputs
set_output_delay {*}$outside -min 0 $match_outputs

# Test ports and chains 0 to 5, clk (40% of the period)
set core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 470.6 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470.6 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Configuration, cfg_clk
set outside [at_mean_arrival cfg_clk]
set config_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                              s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                               s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max 1200 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 1200 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Scan chain 6, cfg_clk (40% of the period)
set_input_delay {*}$outside -max 941.2 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 941.2 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]

# Memory port, mem_clk
set outside [at_mean_arrival mem_clk]
set memory_inputs [get_ports {mem_req_ready mem_fill_data[*] mem_fill_id[*] mem_fill_valid}]
set memory_outputs [get_ports {mem_req_addr[*] mem_req_id[*] mem_req_valid mem_fill_ready}]
set_input_delay {*}$outside -max 600 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 600 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Scan chain 7, mem_clk (40% of the period)
set_input_delay {*}$outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Memory-port crossings
# mem_clk is asynchronous to clk and meets it only in the request and fill
# FIFOs (Gray pointers through sync_cell). Each direction is bounded to one core
# period and its hold check is dropped, since no phase relation exists.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mem_clk]
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks clk]

# Reset ports
# rst_n, cfg_rst_n and mem_rst_n may change at any time and reach only the
# first stage of their reset_sync in this mode. Each is bounded to one core
# period with clock latency ignored, like the FIFO crossings, and its hold
# check is dropped, since the port has no phase relation to the clock. Their
# input delays count from the clock edge at the port and not from the mean
# register arrival, because a -reference_pin arrival would count against the
# bound as well (cfg_rst_n started 1,353 ps late against its 1,176.5 ps).
# mem_rst_n takes the memory port's 600 ps, which is above 40% of mem_clk.
# Their hold is checked in scan shift, from the mean register arrival like
# every port there; the flow repairs it with these ports timed that way while
# it repairs hold (flow/corners.tcl, time_reset_port_hold).
set_input_delay -clock clk -max 470.6 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock cfg_clk -max 941.2 [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min 0 [get_ports cfg_rst_n]
set_input_delay -clock mem_clk -max 600 [get_ports mem_rst_n]
set_input_delay -clock mem_clk -min 0 [get_ports mem_rst_n]
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n mem_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n mem_rst_n}]
