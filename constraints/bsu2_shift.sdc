# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# test controls
# Shift mode bypasses the core reset synchronizer and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
# The chains shift for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source constraints/bsu2_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ports of chains 0 to 6 and every other port
set core_inputs [get_ports {imu_valid imu_dq[*] mp_valid mp_err[*] wt_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] mbist_start}]
set core_outputs [get_ports {imu_ready wt_valid wt_data[*] wt_first wt_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail[*]}]
set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# chain 7 and the control port
set fabric_inputs [get_ports {scan_in[7] hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set fabric_outputs [get_ports {scan_out[7] hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$fabric -max 12.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 12.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
