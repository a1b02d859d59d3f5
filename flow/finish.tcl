source flow/kit.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/routed.odb"}]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source flow/stage_timing.tcl
file mkdir $build/final

# fill
# Decap cells break the kit's Metal1 spacing rule next to some cells, so
# the rows are closed with plain fill cells alone.
filler_placement $fillers
global_connect

# final checks
check_placement -verbose
set antenna_count [check_antennas -report_file $build/reports/final_antennas.rpt]
if {$antenna_count} { error "$antenna_count nets break the antenna rules" }
foreach net {VDD VSS} { check_power_grid -net $net }

# views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final/bsu_final.odb
write_def $build/final/bsu_final.def
write_verilog -remove_cells $fillers $build/final/bsu_final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $build/final/bsu_final_pg.v

# extracted timing
read_extracted $build/final/bsu_final.spef
report_stage final
