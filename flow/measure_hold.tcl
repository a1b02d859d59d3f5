source flow/kit.tcl
source flow/session.tcl
set_thread_count $thread_count

set database [measure_input MEASURE_DB $build/final/bsu_final.odb]
set parasitics [measure_input MEASURE_SPEF $build/final/bsu_final_%s.spef]
set block [read_timed_layout "hold cells" $database $parasitics]

# hold cells
# Hold repair names its buffers hold<N>. It also turns port buffers into
# delay cells, which count as hold cells too.
set hold_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* $master]} { lappend hold_cells $inst }
}
if {![llength $hold_cells]} { error "hold cells: $database has no hold cell" }

# end that each cell delays
proc end_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_sdfrbp* [$master getName]]} {
      return [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    if {$depth < 6 && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set found [end_of [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

# setup slack through each cell at the slow corner
# A path is setup-critical when it keeps less than the clock tree stage's
# margin of 0.5 ns, which the later stages and extraction may take.
set critical_slack 0.5
set kinds {}
set groups {}
set worst ""
set critical {}
set report_path [measure_input MEASURE_REPORT $build/reports/hold_cells.txt]
set report [open $report_path w]
foreach inst $hold_cells {
  set net [[$inst findITerm X] getNet]
  set end [end_of $net 0]
  if {[llength $end]} {
    lassign $end end_inst end_pin
    set kind [expr {$end_pin in {SCD} ? "scan input" : ([string match A_* $end_pin] ? "macro input" : "data input")}]
  } elseif {[llength [$net getBTerms]]} {
    set end_inst port
    set end_pin [[lindex [$net getBTerms] 0] getName]
    set kind "output port"
  } else {
    set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$load eq ""} { error "hold cells: [$inst getName] drives nothing" }
    set end_inst [[$load getInst] getName]
    set end_pin [[$load getMTerm] getName]
    set kind "logic input"
  }
  dict incr kinds $kind
  dict incr groups [string map {\\ ""} [lindex [split [regsub {\$.*} $end_inst ""] .] 0]]
  with_output_to_variable path [list report_checks -path_delay max -scenes slow -through [get_pins [$inst getName]/X] -format end -digits 4]
  if {![regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $path -> slack]} { error "hold cells: no setup path through [$inst getName]" }
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  if {$slack < $critical_slack} { lappend critical [list [$inst getName] $slack $end_inst/$end_pin] }
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.1f %.1f %s/%s %s setup %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $end_inst $end_pin $kind $slack]
}
close $report
puts [format "hold cells: %d, by end: %s; by unit: %s" [llength $hold_cells] $kinds [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 11]]
puts [format "hold cells: worst setup slack through a hold cell %.3f ns at slow, %d under %.1f ns" $worst [llength $critical] $critical_slack]
foreach entry $critical { puts "hold cell on a setup-critical path: $entry" }
if {[llength $critical]} { error "hold cells: [llength $critical] sit on setup-critical paths" }
