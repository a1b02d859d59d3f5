source flow/kit.tcl
source flow/session.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

read_timed_layout "eco paths" $build/final/bsu_final.odb $::env(PATHS_SPEF)

# new cells and flops of the ECO
set new_flops [get_cells -quiet {*region_*_odd* *mult_a_scale* *mult_b_scale* *tag?2??0?*}]
set new_cells [get_cells -quiet eco_*]
if {![llength $new_flops] || ![llength $new_cells]} { error "eco paths: no new cells in $build/final/bsu_final.odb" }

# worst setup at slow and hold at fast, from, to and through them
set report $build/reports/eco_paths.txt
file delete $report
foreach {delay corner} {max slow min fast} {
  foreach {label option objects} [list "from new flops" -from $new_flops "to new flops" -to $new_flops "through new cells" -through $new_cells] {
    set channel [open $report a]
    puts $channel "== $delay at $corner, $label"
    close $channel
    report_checks -path_delay $delay -scenes $corner $option $objects -group_path_count 1 -digits 3 >> $report
  }
}
puts "eco paths: [llength $new_flops] new flops and [llength $new_cells] new cells, report in $report"
