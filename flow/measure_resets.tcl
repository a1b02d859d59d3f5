source flow/kit.tcl
source flow/session.tcl
set_thread_count $thread_count

set database [measure_input MEASURE_DB $build/final/bsu_final.odb]
set parasitics [measure_input MEASURE_SPEF $build/final/bsu_final_%s.spef]
read_timed_layout resets $database $parasitics

# recovery and removal at the reset pins of each tree, from its register
foreach {name register} {core u_core_reset.reset_stage2 port u_core_reset.edge_reset_n} {
  set source [get_pins -quiet "{$register\$_DFF_PN0_/Q} {$register\$_DFF_P_/Q}"]
  if {[llength $source] != 1} { error "resets: no single register drives $register" }
  set pins [get_pins -quiet -filter "name == RESET_B" [get_fanout -from $source -endpoints_only -flat]]
  if {![llength $pins]} { error "resets: $register reaches no reset pin" }
  set figures {}
  foreach corner {slow fast} {
    foreach {check delay} {recovery max removal min} {
      set path [find_timing_paths -to $pins -path_delay $delay -corner $corner]
      if {![llength $path]} { error "resets: no $check path of the $name reset at $corner" }
      lappend figures [format "%s %.3f ns at %s" $check [get_property $path slack] $corner]
    }
  }
  puts "reset slack: $name [llength $pins] pins, [join $figures {, }]"
}
