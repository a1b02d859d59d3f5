# clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# test controls
# Functional mode holds the scan multiplexers and reset bypass inactive.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low whenever the chains are not shifting.
set_case_analysis 0 [get_ports scan_en]

source constraints/bsu2_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# inertial and monopulse inputs
set_input_delay {*}$core -max 4.1 [get_ports {imu_valid imu_dq[*] mp_valid mp_err[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {imu_valid imu_dq[*] mp_valid mp_err[*]}]
set_output_delay {*}$core -max 2.7 [get_ports imu_ready]
set_output_delay {*}$core -min 0.0 [get_ports imu_ready]

# weight stream
set_input_delay {*}$core -max 2.7 [get_ports wt_ready]
set_input_delay {*}$core -min 0.0 [get_ports wt_ready]
set_output_delay {*}$core -max 2.7 [get_ports {wt_valid wt_data[*] wt_first wt_last}]
set_output_delay {*}$core -min 0.0 [get_ports {wt_valid wt_data[*] wt_first wt_last}]

# control port
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {hreadyout hrdata[*] hresp irq}]

# test and memory test ports
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] mbist_start}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail[*]}]
set_input_delay {*}$core -max 2.7 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 2.7 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$fabric -max 2.7 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2.7 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# core reset
# rst_n asserts asynchronously and is released through the core reset
# synchronizer, so only a delay bound applies from the pin.
set_input_delay {*}$core -max 2.7 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# Removal is met by the synchronizer, which releases on a clock edge.
set_false_path -hold -from [get_ports rst_n]

# fabric reset
# The bus releases hresetn synchronously to hclk, and recovery and removal
# are timed at the hclk flops that it clears. No clk flop takes it. The core
# side sees it through the FIFO open flags, whose crossing is bounded with
# the other hclk to clk paths.
set_input_delay {*}$fabric -max 2.7 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
