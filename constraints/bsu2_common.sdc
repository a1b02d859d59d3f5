# port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk and hclk crossings
# The only paths between the two clocks are Gray-coded FIFO pointers into
# two-flop synchronizers and FIFO words whose read those pointers qualify.
# One core period keeps the skew between pointer bits under one sample.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold has no defined edge pair to check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
