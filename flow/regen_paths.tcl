source flow/kit.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

read_corner_views
read_timed_database $::env(PATHS_DB)
read_spef -corner slow $::env(PATHS_SLOW_SPEF)
read_spef -corner fast $::env(PATHS_FAST_SPEF)

# data pins of the stored period, bits 0 to 9
set ends {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend ends [get_pins "u_regs.regen_period\\\[$bit\\\]\$_DFF_PP0_/D"]
}

# worst setup at slow and hold at fast into them
set report $::env(PATHS_OUT)
file delete $report
foreach {delay corner} {max slow min fast} {
  set channel [open $report a]
  puts $channel "== $delay at $corner, into regen_period\[9:0\]"
  close $channel
  report_checks -path_delay $delay -scenes $corner -to $ends -group_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
}
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $ends] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $ends] 0] slack]
puts [format "regen paths: setup %.3f ns at slow, hold %.3f ns at fast, report in %s" $setup $hold $report]

# fanout, load and slew of the rerouted nets at slow
set channel [open $::env(PATHS_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set table [open [file rootname $report]_nets.txt w]
puts $table [format "%-36s %6s %9s %9s" net fanout load_pf slew_ns]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set load [get_property $net capacitance]
  set slew [get_property $driver slew_max]
  puts $table [format "%-36s %6d %9.4f %9.3f" $name $loads $load $slew]
}
close $table
