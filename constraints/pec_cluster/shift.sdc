# pec_cluster, scan shift mode

# Clocks
# The tester drives both clocks at 25 MHz, edge-aligned, so they are timed against each other.
set period 40.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk cfg_clk}]

# Mode
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# The tester takes 40% of the shift cycle at every port, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set outside [expr {0.4 * $period}]

# Router link
set link_inputs [get_ports {link_in_data[*] link_in_valid link_out_ready}]
set link_outputs [get_ports {link_out_data[*] link_out_valid link_in_ready}]
set_input_delay {*}$core -max $outside $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $outside $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Pixel streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready}]
set_input_delay {*}$core -max $outside $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max $outside $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$config -max $outside $axil_inputs
set_input_delay {*}$config -min 0.0 $axil_inputs
set_output_delay {*}$config -max $outside $axil_outputs
set_output_delay {*}$config -min 0.0 $axil_outputs

# Scan
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n and cfg_rst_n are asynchronous and enter only the synchronizers of their own
# domain, which take both edges. The wire from each pin to its synchronizer is bounded
# instead of timed to a clock edge, and has no hold check. Their input delays name the clock
# alone, without the tree's reference pin, whose latency would otherwise count against the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] 2.0
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
