source flow/kit.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $::env(CHECK_DB)
source $build/setup/rc.tcl

# queries that find nothing
# While an SDC file is read, every name or pattern given to a query must
# match on its own, so a list with one stale name fails too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    set source [file normalize [info script]]
    if {![string match *.sdc $source] || "-quiet" in $args} { return $found }
    if {"-of_objects" in $args || "-filter" in $args} {
      if {![llength $found]} { lappend ::unmatched "COMMAND $args ([file tail $source])" }
      return $found
    }
    set options {}
    set names {}
    foreach word $args {
      if {[string match -* $word]} { lappend options $word } else { lappend names {*}$word }
    }
    foreach name $names {
      if {![llength [::unchecked_COMMAND {*}$options -quiet $name]]} {
        lappend ::unmatched "COMMAND $name ([file tail $source])"
      }
    }
    return $found
  }]
}
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/${sdc_name}_$mode.sdc"}]
source $sdc

# unconstrained endpoints, ports without delays, unclocked registers, loops
set clean [with_output_to_variable setup_report { check_setup -verbose }]

file mkdir $build/reports
set report [open $build/reports/constraints_[file rootname [file tail $sdc]].txt w]
puts $report "mode $mode"
puts $report "queries that match nothing: [llength $unmatched]"
foreach line $unmatched { puts $report "  $line" }
puts $report "timing set-up: [expr {$clean ? "clean" : "not clean"}]"
puts $report $setup_report
close $report

if {[llength $unmatched]} { error "constraints of $mode: queries match nothing: [join $unmatched {; }]" }
if {!$clean} { error "constraints of $mode: timing set-up is not clean\n$setup_report" }
puts "constraints of $mode: every query matches, and the timing set-up is clean"
