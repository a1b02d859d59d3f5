source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $build/setup/rc.tcl
estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_dont_use $dont_use
source flow/stage_timing.tcl
source flow/clock_arrival.tcl

# global route
# Vertical tracks run short where wires cross the macro rows, since the
# macros block Metal2 to Metal4 and Metal5 runs across them. The adjustments
# are therefore lower than a plain block needs. Metal2 and Metal3, which
# also carry the cells' pin escapes, hold back more than the layers above.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage route_global

# repair on global routes
source flow/margins.tcl
set_dont_use $repair_dont_use
set setup_margin $setup_margin_of(global_route)
# Hold into the SRAM BIST inputs read up to 0.08 ns worse once extracted,
# so global routes keep 0.15 ns in hand.
set hold_margin 0.15
global_route -start_incremental
# A second electrical repair mends the slews that setup repair leaves on
# long nets, and a second setup repair regains what that costs. A last
# electrical repair holds the margins on the buffers that it adds.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[info exists ::env(GRADE_REPAIR)]} { source $::env(GRADE_REPAIR) }
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing -spef_file $build/route_global.spef
check_margin global_route [report_stage route_repaired]
puts [format "clock skew at global route: clk %.3f ns at slow" [register_skew clk slow]]

# antennas on global routes
repair_antennas $antenna_cells -ratio_margin 10
detailed_placement
check_placement -verbose
global_connect
write_db $build/route_global.odb

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt
write_db $build/routed.odb
