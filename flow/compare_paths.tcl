source flow/kit.tcl
set_thread_count $thread_count

# inputs
set side $::env(PATHS_SIDE)
if {$side ni {global final}} { error "paths: PATHS_SIDE must be global or final, not $side" }
set path_list $::env(PATHS_LIST)
set output $::env(PATHS_OUT)
set path_count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
if {$side eq "global"} {
  set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/route_global.odb"}]
  set inputs [list $database $build/setup/rc.tcl $build/setup/cells.tcl]
} else {
  set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/final/bsu_final.odb"}]
  set parasitics $::env(PATHS_SPEF)
  set inputs [list $database $parasitics $path_list]
}
foreach path $inputs {
  if {![file exists $path] || [file size $path] == 0} { error "paths: $path is missing or empty" }
}

# global route as the route stage times it
# Both corners are loaded as in the route stage, and the slow one is timed.
if {$side eq "global"} {
  source $build/setup/cells.tcl
  source tools/layout_hooks.tcl
  read_corner_views
  read_timed_database $database
  source $build/setup/rc.tcl
  estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  estimate_parasitics -global_routing -spef_file [file rootname $output].spef
  set parasitics [file rootname $output]_slow.spef
}

# final layout as sign-off times it
# Sign-off loads the slow libraries alone, reads the parasitics before and
# again after the constraints, and times in on-chip-variation mode with
# recovery, removal and clock gating checks. The SDC asks for clock arrivals,
# and the second read replaces the net models that those arrivals kept.
# Sign-off changes the SPEF divider where a mapped name holds a bare slash,
# which the layout tool cannot do, so such a file is refused.
proc read_parasitics {path} {
  set channel [open $path]
  set mapped 0
  set nets 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET*} $line]} { set nets 1; break }
    if {[string match {\*NAME_MAP*} $line]} { set mapped 1 }
    if {$mapped && [regexp {^\*[0-9]+ (\S+)} $line -> name] && [regexp {(^|[^\\])/} $name]} {
      close $channel
      error "paths: $path maps $name, whose slash the reader would take for a divider"
    }
  }
  close $channel
  if {!$nets} { error "paths: $path holds no net" }
  read_spef -corner slow $path
}

if {$side eq "final"} {
  define_corners slow
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [corner_libs slow] { read_liberty -corner slow $lib }
  read_db $database
  read_parasitics $parasitics
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_parasitics $parasitics
}

# drivers without parasitics
# A SPEF that ends between two nets reads without an error, so every path
# driver is looked up in the timer's list of drivers it left unannotated.
with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
set unannotated {}
foreach line [split $report "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated [string map {\\ {}} $pin] 1 }
}

set channel [open $output w]
puts $channel "compare side $side"
puts $channel "compare database [file normalize $database]"
puts $channel "compare parasitics [file normalize $parasitics]"
foreach lib [corner_libs slow] { puts $channel "compare library $lib" }
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} { error "paths: no setup path in $database" }
puts $channel [format "compare wns %.4f" [expr {[$worst slack] * 1e9}]]

# paths to compare
# The global route picks the worst endpoints. The final side forces the same
# pins and transitions, and falls back to the same two ends only where a pin
# has gone.
proc path_options {pins edges} {
  set options {}
  foreach pin [lrange $pins 0 end-1] edge [lrange $edges 0 end-1] {
    set word [expr {$edge eq "^" ? "rise" : "fall"}]
    if {![llength $options] && [llength [get_ports -quiet $pin]]} {
      lappend options -${word}_from [get_ports $pin]
    } else {
      lappend options -${word}_through [get_pins $pin]
    }
  }
  set word [expr {[lindex $edges end] eq "^" ? "rise" : "fall"}]
  set end [lindex $pins end]
  lappend options -${word}_to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
}

proc end_options {pins} {
  set start [lindex $pins 0]
  set end [lindex $pins end]
  if {[llength [get_ports -quiet $start]]} {
    set from [get_ports $start]
  } else {
    set from [get_cells -of_objects [get_pins $start]]
  }
  list -from $from -to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
}

proc exists {name} {
  expr {[llength [get_ports -quiet $name]] || [llength [get_pins -quiet $name]]}
}

if {$side eq "global"} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set list_channel [open $path_list w]
  set rank 0
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set pins [lmap point [$end points] { get_full_name [$point pin] }]
    set edges [lmap point [$end points] { $point edge }]
    puts $list_channel [list [incr rank] $pins $edges]
  }
  close $list_channel
}

set list_channel [open $path_list]
set paths [split [string trim [read $list_channel]] "\n"]
close $list_channel
if {[llength $paths] != $path_count} { error "paths: $path_list holds [llength $paths] paths, not $path_count" }

# stages of each path
set fields {input_pins fanout capacitance slew nets}
foreach entry $paths {
  lassign $entry rank pins edges
  set match through
  if {[lsearch -exact [lmap pin $pins { exists $pin }] 0] >= 0} {
    set match ends
  } else {
    set options [path_options $pins $edges]
    set found [find_timing_paths -path_delay max -scenes slow {*}$options]
    if {![llength $found]} { set match ends }
  }
  if {$match eq "ends"} {
    if {![exists [lindex $pins 0]] || ![exists [lindex $pins end]]} {
      error "paths: path $rank ([lindex $pins 0] to [lindex $pins end]) is not in $database"
    }
    set options [end_options $pins]
    set found [find_timing_paths -path_delay max -scenes slow {*}$options]
    if {![llength $found]} {
      error "paths: no path from [lindex $pins 0] to [lindex $pins end] in $database"
    }
    set pins [lmap point [[lindex $found 0] points] { get_full_name [$point pin] }]
  }
  puts $channel "compare path $rank $match"
  with_output_to_variable report [list report_checks -path_delay max -scenes slow {*}$options -fields $fields -digits 4]
  puts $channel $report

  set previous ""
  foreach pin $pins {
    if {[dict exists $unannotated $pin]} { error "paths: $pin on path $rank has no parasitics in $parasitics" }
    if {[llength [get_ports -quiet $pin]]} { set previous $pin; continue }
    set object [get_pins $pin]
    if {[get_property $object direction] eq "output"} {
      puts $channel "compare net $pin"
      with_output_to_variable report [list report_net -digits 4 [get_nets -of_objects $object]]
      puts $channel $report
      set from [expr {$previous eq "" || [llength [get_ports -quiet $previous]] ? {} : [list -from [get_pins $previous]]}]
      puts $channel "compare dcalc $pin"
      with_output_to_variable report [list report_dcalc {*}$from -to $object -scene slow -max -digits 4]
      puts $channel $report
    }
    set previous $pin
  }
}

# nets over 0.1 pF behind a cell of drive strength 1
if {$side eq "global"} {
  set slow [sta::find_scene slow]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_1 $master]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
      set load [[get_nets [$net getName]] capacitance $slow max]
      if {$load > 0.1e-12} {
        puts $channel [format "compare weak %s %s %.4f" $master [$net getName] [expr {$load * 1e12}]]
      }
    }
  }
}
puts $channel "compare end"
close $channel
puts "paths: $side side of $path_count paths in $output"
