set output [lindex $argv 0]
set sources [lrange $argv 1 end]

source flow/kit.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

# libraries, slow corner, macros last
read_liberty [corner_libs slow]
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lefs
source $build/setup/rc.tcl

set_dont_use $synth_dont_use
set_tie_cells -high [list $tie_high L_HI] -low [list $tie_low L_LO]

# registers as written
# Registers keep their names and polarity so that scan stitching, the
# crossing check and the equivalence proof find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top bsu {*}$sources
read_sdc -read_dir /opt/signoff $func_sdc

# instantiated clock gates
# Every gate that the RTL places stays, also one whose enable synthesis
# finds constant, since the clock tree and the scan test mode expect them.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $output/stages
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate > $output/estimate.txt
write_netlist $output/bsu_synth.v
