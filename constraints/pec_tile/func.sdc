# pec_tile, functional mode

# Core clock
set period 7.518
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Mode
# Scan shift and the clock gates' test enable are off in functional use.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The abstract views are written from a copy without the two set_driving_cell lines, because with several
# corners loaded they resolve to the slow library and its input slews would enter every view.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load -min 0.010 [all_outputs]
set_load -max 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every tile port is registered, and 1.5 ns of its cycle is spent inside the tile.
# Delays count from the mean clock arrival at the tile's registers, and the uncertainty is taken here only.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ns [expr {$period - 1.5}]

# Reset, released at a clock edge by the top
set_input_delay {*}$outside -max $outside_ns [get_ports {rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n}]

# Program memory
set_output_delay {*}$outside -max $outside_ns [get_ports {imem_req imem_addr[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {imem_req imem_addr[*]}]
set_input_delay {*}$outside -max $outside_ns [get_ports {imem_rdata[*] imem_rvalid mem_hold}]
set_input_delay {*}$outside -min 0.0 [get_ports {imem_rdata[*] imem_rvalid mem_hold}]

# Data memory
set_output_delay {*}$outside -max $outside_ns [get_ports {dmem_req dmem_we dmem_addr[*] dmem_wdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dmem_req dmem_we dmem_addr[*] dmem_wdata[*]}]
set_input_delay {*}$outside -max $outside_ns [get_ports {dmem_rdata[*] dmem_rvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {dmem_rdata[*] dmem_rvalid}]

# Router port
set_output_delay {*}$outside -max $outside_ns [get_ports {rtr_tx_kind[*] rtr_tx_data[*] rtr_tx_valid rtr_rx_credit}]
set_output_delay {*}$outside -min 0.0 [get_ports {rtr_tx_kind[*] rtr_tx_data[*] rtr_tx_valid rtr_rx_credit}]
set_input_delay {*}$outside -max $outside_ns [get_ports {rtr_tx_credit rtr_rx_kind[*] rtr_rx_data[*] rtr_rx_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rtr_tx_credit rtr_rx_kind[*] rtr_rx_data[*] rtr_rx_valid}]

# Horizontal neighbor
set_output_delay {*}$outside -max $outside_ns [get_ports {nbr_h_tx_data[*] nbr_h_tx_valid nbr_h_rx_credit}]
set_output_delay {*}$outside -min 0.0 [get_ports {nbr_h_tx_data[*] nbr_h_tx_valid nbr_h_rx_credit}]
set_input_delay {*}$outside -max $outside_ns [get_ports {nbr_h_rx_data[*] nbr_h_rx_valid nbr_h_tx_credit}]
set_input_delay {*}$outside -min 0.0 [get_ports {nbr_h_rx_data[*] nbr_h_rx_valid nbr_h_tx_credit}]

# Vertical neighbor
set_output_delay {*}$outside -max $outside_ns [get_ports {nbr_v_tx_data[*] nbr_v_tx_valid nbr_v_rx_credit}]
set_output_delay {*}$outside -min 0.0 [get_ports {nbr_v_tx_data[*] nbr_v_tx_valid nbr_v_rx_credit}]
set_input_delay {*}$outside -max $outside_ns [get_ports {nbr_v_rx_data[*] nbr_v_rx_valid nbr_v_tx_credit}]
set_input_delay {*}$outside -min 0.0 [get_ports {nbr_v_rx_data[*] nbr_v_rx_valid nbr_v_tx_credit}]

# Thread control and status
set_input_delay {*}$outside -max $outside_ns [get_ports {ctl_valid ctl_op[*] ctl_thread[*] ctl_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_valid ctl_op[*] ctl_thread[*] ctl_data[*]}]
set_output_delay {*}$outside -max $outside_ns [get_ports {sts_running[*] sts_waiting[*] sts_issue}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_running[*] sts_waiting[*] sts_issue}]

# Scan
set_input_delay {*}$outside -max $outside_ns [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $outside_ns [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
