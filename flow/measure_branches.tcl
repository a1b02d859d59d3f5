source flow/kit.tcl
source flow/session.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

source flow/clock_arrival.tcl
set stage $::env(STAGE)
switch $stage {
  cts {
    read_corner_views
    read_timed_database $build/cts.odb
    source $build/setup/rc.tcl
    estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    estimate_parasitics -placement
  }
  final {
    read_corner_views
    read_timed_database $build/final/bsu_final.odb
    read_corner_parasitics $build/final/bsu_final_%s.spef
  }
  default { error "branches: no stage $stage" }
}
set block [ord::get_db_block]

# branch of a register: the clock gate above it, clones under their
# original's name, and the cells between the clock port and its pin
proc branch_of {inst} {
  set depth 0
  set gate free
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { error "branches: [$net getName] has no driver" }
    incr depth
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      if {$gate eq "free"} { regsub {_clone_[0-9]+$} [$driver getName] {} gate }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  list $gate $depth
}

set branches {}
foreach pin [get_pins [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![is_register $inst] || [tied_low [$inst findITerm SCE]]} continue
  lassign [branch_of $inst] gate depth
  dict lappend branches $gate [list $depth [clock_latency $pin clk slow] [clock_latency $pin clk fast]]
}

# one line a branch, the small gates together
set rows {}
set small {}
dict for {gate entries} $branches {
  if {$gate ne "free" && [llength $entries] < 40} { lappend small {*}$entries; continue }
  lappend rows [list $gate $entries]
}
lappend rows [list "gates of fewer than 40 registers" $small]
set all {}
foreach row $rows {
  lassign $row name entries
  lappend all {*}$entries
  set depths [lmap entry $entries { lindex $entry 0 }]
  set slow [lmap entry $entries { lindex $entry 1 }]
  set fast [lmap entry $entries { lindex $entry 2 }]
  set gates 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string equal -length [string length ${name}_clone_] $inst_name ${name}_clone_]} { incr gates }
  }
  puts [format "branch %s: %d registers, %s gates, %d to %d cells deep, slow %.3f to %.3f ns (mean %.3f), fast %.3f to %.3f ns" \
    $name [llength $entries] [expr {$name eq "free" || [string match gates* $name] ? "-" : $gates}] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
set slow [lmap entry $all { lindex $entry 1 }]
set fast [lmap entry $all { lindex $entry 2 }]
puts [format "branches: %s, clk insertion %.3f ns, skew %.3f ns at slow, %.3f ns at fast" $stage [mean $slow] \
  [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers [macro_registers $macro]
  set ahead [lmap corner {slow fast} {
    expr {[registers_latency $registers $corner] - [clock_latency [get_pins [$macro getName]/A_CLK] clk $corner]}
  }]
  puts [format "branches: macro %s clock %.3f ns ahead of its %d registers at slow, %.3f at fast" [$macro getName] \
    [lindex $ahead 0] [llength $registers] [lindex $ahead 1]]
}
