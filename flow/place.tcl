source flow/kit.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $build/stitch.odb
read_sdc $func_sdc
source $build/setup/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reports

proc report_stage {name} {
  set path $::build/reports/place_$name.txt
  report_worst_slack -max > $path
  report_tns >> $path
  report_design_area >> $path
  report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout capacitance slew} >> $path
  report_checks -path_delay max -path_group hclk -group_path_count 2 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

source flow/margins.tcl
set_dont_use $repair_dont_use
source flow/reset_tree.tcl

# spare cells and settings of a speed grade
if {[info exists ::env(GRADE_PLACE)]} { source $::env(GRADE_PLACE) }

# port buffers
# The port buffer command passes over inputs under case analysis, so
# test_mode gets its buffer by hand. The scan enable port already drives
# only the top of its tree.
buffer_ports
insert_buffer -buffer_cell sg13g2_buf_4 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
report_stage electrical

# setup repair
# Clocks are still ideal here. Setup repair can leave long nets over the
# slew limit, so an electrical repair follows and a second setup repair
# wins back what that costs. A last electrical repair holds the margins
# on the buffers that the second setup repair adds.
repair_timing -setup -setup_margin $setup_margin_of(placement)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_of(placement)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage timing
check_margin placement [sta::format_time [sta::worst_slack_cmd max] 3]

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
