source flow/kit.tcl
set_thread_count $thread_count

# inputs
set side $::env(BIAS_SIDE)
if {$side ni {estimate time}} { error "bias: BIAS_SIDE must be estimate or time, not $side" }
set output $::env(BIAS_OUT)
set endpoint_count [expr {[info exists ::env(BIAS_ENDPOINTS)] ? $::env(BIAS_ENDPOINTS) : 20000}]
set corner [expr {[info exists ::env(BIAS_CORNER)] ? $::env(BIAS_CORNER) : "slow"}]
if {$corner ni {slow fast}} { error "bias: BIAS_CORNER must be slow or fast, not $corner" }
set correction [expr {[info exists ::env(BIAS_CORRECTION)] ? $::env(BIAS_CORRECTION) : ""}]
set cap_scale [expr {[info exists ::env(BIAS_CAP_SCALE)] ? $::env(BIAS_CAP_SCALE) : 1.0}]
if {$side eq "estimate"} {
  set database [expr {[info exists ::env(BIAS_DB)] ? $::env(BIAS_DB) : "$build/route_global.odb"}]
  set inputs [list $database $build/setup/rc.tcl $build/setup/cells.tcl]
} else {
  set database $::env(BIAS_DB)
  set parasitics $::env(BIAS_SPEF)
  set inputs [list $database $parasitics]
}
if {$correction ne ""} { lappend inputs $correction }
foreach path $inputs {
  if {![file exists $path] || [file size $path] == 0} { error "bias: $path is missing or empty" }
}

# global route as the route stage estimates it
# The correction is sourced after the route stage's values and rules, as
# the grade's own flow would source it.
if {$side eq "estimate"} {
  source $build/setup/cells.tcl
  source tools/layout_hooks.tcl
  read_corner_views
  read_timed_database $database
  source $build/setup/rc.tcl
  set rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

  # rules with the slow corner's capacitance
  # A row of a capacitance table holds a spacing, the coupling and ground
  # capacitance and the resistance, and only the two capacitances are
  # scaled, as sign-off scales its slow extraction. Rows of the resistance
  # tables (RESOVER) are kept as they are.
  if {$cap_scale != 1.0} {
    set channel [open $rules]
    set lines [split [read $channel] "\n"]
    close $channel
    set scaled {}
    set resistance_table 0
    foreach line $lines {
      if {[string match "Metal *" $line]} { set resistance_table [string match "* RESOVER*" $line] }
      if {!$resistance_table && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> spacing coupling ground resistance]
          && [string is double $spacing] && [string is double $resistance]} {
        set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $cap_scale}] [expr {$ground * $cap_scale}] $resistance]
      }
      lappend scaled $line
    }
    set rules $output.rules
    set channel [open $rules w]
    puts -nonewline $channel [join $scaled "\n"]
    close $channel
  }
  estimate_from_rules $rules
  if {$correction ne ""} { source $correction }
  estimate_parasitics -global_routing -spef_file $output.spef
  report_wire_length -net * -global_route -file $output.guides
  puts "bias: estimate in ${output}_slow.spef"
  exit
}

# one corner as sign-off times it
# The estimate is timed as the extraction is, in a session of its own, so
# that the two sides differ only in their parasitics. Setup is taken at the
# slow corner and hold at the fast one.
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
read_db $database
read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_sdc constraints/bsu_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef -corner $corner $parasitics

# worst endpoints and the pins of their paths
set channel [open $output.endpoints w]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set pins [lmap point [$end points] { get_full_name [$point pin] }]
  puts $channel [join [list [get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e9}]] {*}$pins]]
}
close $channel
puts "bias: [llength $ends] endpoints in $output.endpoints"
