source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
read_corner_views
read_timed_database $build/cts.odb
source $build/setup/rc.tcl
estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_parasitics -placement
source flow/margins.tcl

# gating-end sizing against a margin that the gates miss
# The layout's own gates keep their margins, so the step is tried here with
# a margin above the worst gating slack, in a session that writes nothing.
set gating_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set slacks_before [lsort -real [lmap pin $gating_pins { get_property $pin slack_max }]]
set setup_margin [expr {[lindex $slacks_before 0] + 0.5}]
source flow/repair150.tcl
set slacks_after [lsort -real [lmap pin $gating_pins { get_property $pin slack_max }]]
puts [format "gating trial: margin %.3f ns, %d of %d sizes kept, worst five gating slacks %s ns before and %s after" \
  $setup_margin $gating_sized $gating_tried [lrange $slacks_before 0 4] [lrange $slacks_after 0 4]]
if {!$gating_sized} { error "gating trial: no size kept" }
