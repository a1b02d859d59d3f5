source flow/kit.tcl
source flow/session.tcl

# placed power at the typical corner
# Sign-off's power group needs routed wires, so a placed layout is judged
# here with placement parasitics and the activity that sign-off simulated
# on the same netlist. The clocks are still ideal, so the table holds no
# clock tree.
set layout [measure_input POWER_DEF $build/placed.def]
set activity [measure_input POWER_ACTIVITY $build/power_placed/signoff/activity/activity.tcl]
set report [measure_input POWER_REPORT $build/power_placed/instances.tsv]
require_files "power estimate" [list $layout $activity]

read_liberty [view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach name $macro_names { read_liberty [view lib ${name}_typ_1p20V_25C.lib] }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $layout
read_sdc $func_sdc
source $build/setup/rc.tcl
estimate_parasitics -placement
namespace eval ::so {}
source $activity

set table [open $report w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
set netlist [measure_input POWER_NETLIST ""]
if {$netlist ne ""} { write_verilog $netlist }
puts "power estimate: [file normalize $report]"
