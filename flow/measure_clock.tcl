source flow/kit.tcl
source flow/session.tcl
set_thread_count $thread_count

set database [measure_input MEASURE_DB $build/final/bsu_final.odb]
set parasitics [measure_input MEASURE_SPEF $build/final/bsu_final_%s.spef]
set block [read_timed_layout "clock tree" $database $parasitics]
source flow/clock_arrival.tcl

# registers of each clock
set figures {}
set report_path [measure_input MEASURE_REPORT $build/reports/clock_tree.txt]
set report [open $report_path w]
foreach clock {clk hclk} {
  set pins [get_pins -quiet [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]]
  set registers {}
  foreach pin $pins {
    if {[string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
  }
  if {![llength $registers]} { error "clock tree: $clock reaches no register" }
  foreach pin $registers {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers] || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      error "clock tree: [get_full_name $pin] is not behind a buffer of the $clock tree"
    }
  }
  foreach corner {slow fast} {
    set times [lmap pin $registers { clock_latency $pin $clock $corner }]
    dict set figures $clock $corner [list [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $report [format "%s %s: %d registers, insertion %.3f ns, skew %.3f ns" $clock $corner [llength $times] \
      {*}[dict get $figures $clock $corner]]
  }
}

set advances {slow {} fast {}}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers [macro_registers $macro]
  if {![llength $registers]} { error "clock tree: no register drives or takes [$macro getName]" }
  foreach corner {slow fast} {
    set advance [expr {[registers_latency $registers $corner] - [clock_latency [get_pins [$macro getName]/A_CLK] clk $corner]}]
    dict lappend advances $corner $advance
    puts $report [format "%s %s: %d registers, clock pins %.3f ns ahead" [$macro getName] $corner [llength $registers] $advance]
  }
}
close $report

lassign [dict get $figures clk slow] clk_insertion clk_skew

# skew bound
# The margin table leaves the clock tree 0.35 ns between placement and the
# clock tree stage, and every register path loses at most the skew between
# its ends. The macros' early clocks are reported apart. A speed grade
# gives its own bound.
set skew_bound [expr {[info exists ::env(SKEW_BOUND)] ? $::env(SKEW_BOUND) : 0.35}]
lassign [dict get $figures clk fast] clk_insertion_fast clk_skew_fast
lassign [dict get $figures hclk slow] hclk_insertion hclk_skew
set fast_advances [dict get $advances fast]
set slow_advances [dict get $advances slow]
puts [format "clock tree: clk insertion %.3f ns, skew %.3f ns at slow (%.3f and %.3f at fast), macros %.3f to %.3f ns ahead of their registers at fast (%.3f to %.3f at slow); hclk insertion %.3f ns, skew %.3f ns at slow" \
  $clk_insertion $clk_skew $clk_insertion_fast $clk_skew_fast \
  [tcl::mathfunc::min {*}$fast_advances] [tcl::mathfunc::max {*}$fast_advances] \
  [tcl::mathfunc::min {*}$slow_advances] [tcl::mathfunc::max {*}$slow_advances] $hclk_insertion $hclk_skew]
set verdict [expr {$clk_skew <= $skew_bound ? "pass" : "FAIL"}]
puts [format "clock skew: clk %.3f ns at slow, bound %.3f ns, %s" $clk_skew $skew_bound $verdict]
if {$verdict ne "pass"} { error "clock tree: clk skew [format %.3f $clk_skew] ns is over the bound of $skew_bound ns" }
