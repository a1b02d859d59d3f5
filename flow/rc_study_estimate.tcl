source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

set database $::env(RC_DB)
set parasitics $::env(RC_SPEF)
set crowding [expr {[info exists ::env(RC_CROWDING)] ? $::env(RC_CROWDING) : "none"}]
if {![file exists $database]} { error "rc study: $database is missing" }

read_corner_views
read_timed_database $database
source $build/setup/rc.tcl
set rules_path $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_from_rules $rules_path

# crowding factors on the per-layer values
# Sourcing the set-up's values again ends the estimate from the rules, which
# would otherwise ignore the factors. The factors from the rules are an
# isolated wire's ground capacitance, and two neighbours at minimum spacing
# plus the ground capacitance there, each over the layer's value, rounded to
# three places.
if {$crowding ne "none"} {
  if {![llength [info procs set_layer_crowding]]} {
    error "rc study: the layout hooks define no set_layer_crowding"
  }
  source $build/setup/rc.tcl
  set channel [open $rules_path]
  set rules [split [read $channel] "\n"]
  close $channel
  foreach level {2 3 4 5} {
    if {$crowding ne "rules"} {
      if {[llength $crowding] != 2} { error "rc study: RC_CROWDING is none, rules or two factors, not $crowding" }
      lassign $crowding lone crowded
    } else {
      set head [lsearch -exact $rules "Metal $level OVER [expr {$level - 1}]"]
      if {$head < 0} { error "rc study: no table Metal $level OVER [expr {$level - 1}] in the rules" }
      set tail [lsearch -glob -start $head $rules "END DIST*"]
      lassign [lrange [lindex $rules [expr {$head + 2}]] 1 2] coupling ground
      set isolated [lindex [lindex $rules [expr {$tail - 1}]] 2]
      set value [expr {$coupling + $isolated}]
      set lone [format %.3f [expr {$isolated / $value}]]
      set crowded [format %.3f [expr {(2 * $coupling + $ground) / $value}]]
    }
    puts "crowding Metal$level: lone [format %.3f $lone], crowded [format %.3f $crowded]"
    set_layer_crowding Metal$level $lone $crowded
  }
}

# estimate and guides
estimate_parasitics -global_routing -spef_file $parasitics
if {[info exists ::env(RC_GUIDES)]} { write_guides $::env(RC_GUIDES) }
