source flow/kit.tcl
source flow/session.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

read_corner_views
source flow/clock_arrival.tcl
source $build/setup/rc.tcl
set rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# database and wires of the stage
# Placement is timed with ideal clocks and the macro clock advance that the
# placement stage assumed, every later stage with the built tree.
set stage $::env(STAGE)
switch $stage {
  place {
    read_db $build/placed.odb
    read_sdc $func_sdc
    source $::env(FLOW_SETTINGS)
    set_clock_latency -$advance [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]
    estimate_from_rules $rules
    estimate_parasitics -placement
  }
  cts {
    read_timed_database $build/cts.odb
    estimate_from_rules $rules
    estimate_parasitics -placement
  }
  global_route {
    read_timed_database $build/route_global.odb
    read_corner_parasitics $build/route_global_%s.spef
  }
  final {
    read_timed_database $build/final/bsu_final.odb
    read_corner_parasitics $build/final/bsu_final_%s.spef
  }
  default { error "read paths: no stage $stage" }
}

# worst read path of each macro, slow corner
# The launch is the macro's clock pin, the capture the register that takes
# the read data. Arrivals are the clock's at those two pins.
set block [ord::get_db_block]
set lines {}
set count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set path [lindex [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -scenes slow -sort_by_slack] 0]
  if {$path eq ""} { error "read paths: no path from $name" }
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set capture [get_full_name [get_cells -of_objects $end]]
  if {$stage eq "place"} {
    # ideal clocks, with the latency set on the macro clock pins
    set launch_time [expr {-$advance}]
    set capture_time 0.0
  } else {
    set launch_time [clock_latency [get_pins $name/A_CLK] clk slow]
    set capture_time [clock_latency [get_pins $capture/CLK] clk slow]
  }
  lappend lines [format "%-8s %-45s %-40s %8.3f %8.3f %8.3f %8.3f" $stage $name [get_full_name $end] \
    $launch_time $capture_time [expr {$capture_time - $launch_time}] $slack]
  incr count
}
if {$count != 4} { error "read paths: $count macros, expected 4" }

file mkdir $build/reports
set report [open $build/reports/read_paths_$stage.txt w]
puts $report [format "%-8s %-45s %-40s %8s %8s %8s %8s" stage macro capture macro_ns reg_ns ahead_ns slack_ns]
foreach line $lines { puts $report $line }
close $report
foreach line $lines { puts "read path: $line" }
