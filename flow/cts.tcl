source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build/placed.odb
read_sdc $func_sdc
source $build/setup/rc.tcl
estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/stage_timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# root near the die centre
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set root [insert_buffer -net clk -buffer_cell $clock_root_buffer -location $centre \
  -buffer_name clk_root_buffer -net_name clk_root]
set_dont_touch $root

# trees of clk and hclk
# Leaf clusters hold eight sinks at most, because the kit's fanout limit of
# eight applies to clock nets too. They also span 80 um at most. Wider
# clusters took in registers on both sides of a macro row, whose wires
# detour around the macros that the tree's estimate crosses straight, and
# the extracted skew rose to 0.61 ns.
set max_skew 0.15
set clock_tree_options {}
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
build_clock_tree $max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 8 -sink_clustering_max_diameter 80 -apply_ndr none {*}$clock_tree_options
report_cts -out_file $build/reports/cts_summary.txt

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/clock_arrival.tcl

# macro clock pins off their leaves
# The tree reaches the macros like any sink, so its branches run near them.
# Their pins are then taken off, and a leaf buffer left without loads goes.
foreach macro $macros {
  set leaf [[$macro findITerm A_CLK] getNet]
  foreach pin {A_CLK A_BIST_CLK} { [$macro findITerm $pin] disconnect }
  while {$leaf ne "NULL" && ![llength [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
    set driver NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_buffers} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $above
  }
}

# ungated part of the clk tree
# A tap behind a clock gate would stop the macro with its branch, so only
# nets reached from the root through buffers are taken.
set ungated {}
set queue [list [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/X]]]]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers || ![$iterm isInputSignal]} continue
    lappend queue [[$inst findITerm X] getNet]
  }
}

# macro clock pins ahead of their registers
# Each macro gets a buffer of its own, at its pin edge or halfway to a tap
# of the ungated tree, that brings its clock pins about the advance ahead of
# the mean arrival at the registers that drive or take its data, at the
# fast corner. That clears the macros' input hold at the fast corner and
# lends the same time to their read paths. Taps are tried nearest first,
# and each 500 um of wire counts as 0.1 ns of miss. A tap takes a macro only
# while it drives fewer than eight loads.
set advance 0.40
set advance_slack 0.0
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
set taps {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  lappend taps [list $net [clock_latency [get_pins [$driver getName]/X] clk fast] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set macro_buffer sg13g2_buf_4
set index 0
foreach macro $macros {
  set target [expr {[registers_latency [macro_registers $macro] fast] - $advance}]
  set pin [[$macro findITerm A_CLK] getBBox]
  set box [$macro getBBox]
  set x [expr {[$pin xMin] / double($dbu)}]
  if {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]} {
    set y [expr {[$box yMax] / double($dbu) + 10.0}]
  } else {
    set y [expr {[$box yMin] / double($dbu) - 14.0}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach name {A_CLK A_BIST_CLK} { [$macro findITerm $name] connect $net }
  $buffer setPlacementStatus PLACED

  set nearest [lsort -real -index 0 [lmap tap $taps {
    lassign $tap tap_net time tap_x tap_y
    if {$time > $target + $advance_slack || $time < $target - 0.3 || [llength [$tap_net getITerms]] > 8} continue
    list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap_net $tap_x $tap_y
  }]]
  set best {}
  foreach entry [lrange $nearest 0 15] {
    lassign $entry distance tap_net tap_x tap_y
    [$buffer findITerm A] connect $tap_net
    foreach place [list [list $x $y] [list [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}]]] {
      $buffer setLocation {*}[lmap value $place { expr {round($value * $dbu)} }]
      estimate_parasitics -placement
      set arrival [clock_latency [get_pins [$macro getName]/A_CLK] clk fast]
      set cost [expr {abs($target - $arrival) + $distance / 5000.0}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $tap_net $arrival $distance $place] }
    }
    [$buffer findITerm A] disconnect
  }
  if {![llength $best]} { error "no tap for [$macro getName]" }
  lassign $best cost tap_net arrival distance place
  [$buffer findITerm A] connect $tap_net
  $buffer setLocation {*}[lmap value $place { expr {round($value * $dbu)} }]
  puts [format "macro clock: %s on %s, %.0f um away, %.3f ns ahead of its registers at the fast corner" \
    [$macro getName] [$tap_net getName] $distance [expr {$target + $advance - $arrival}]]
  set_dont_touch [list $buffer]
  set_dont_touch [get_nets [$net getName]]
  incr index
}
estimate_parasitics -placement

# gated clocks left without a tree
# The tree builder may leave a gate of ten registers or fewer driving them
# itself, which counts as no tree at sign-off. Those registers get a buffer
# of their own for every eight.
set mended 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct [get_full_name [get_pins [[$iterm getInst] getName]/CLK]]
    }
  }
  for {set first 0} {$first < [llength $direct]} {incr first 8} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [lrange $direct $first [expr {$first + 7}]]] \
      -buffer_name gated_clock_buffer_$mended -net_name gated_clock_$mended
    incr mended
  }
}
puts "gated clocks mended: $mended buffers"

# hclk tree in the north band
set macro_top 0
foreach macro $macros { set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}] }
set queue [list [[$block findBTerm hclk] getNet]]
set lowest ""
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} continue
    set y [[$inst getBBox] yMin]
    if {$lowest eq "" || $y < $lowest} { set lowest $y }
    lappend queue [[$inst findITerm X] getNet]
  }
}
if {$lowest eq "" || $lowest < $macro_top} { error "the hclk tree reaches below the north band" }

# port budgets from the built tree
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# setup and hold repair, slow and fast corners
# Hold keeps 0.1 ns in hand at every end, because hold into the SRAM inputs
# reads up to 0.04 ns worse once extracted.
source flow/margins.tcl
set_dont_use $repair_dont_use
set setup_margin $setup_margin_of(clock_tree)
set hold_margin 0.1
# A second electrical repair mends the slews that setup repair leaves on
# long nets, and a second setup repair regains what that costs. A last
# electrical repair holds the margins on the buffers that it adds.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[info exists ::env(GRADE_REPAIR)]} { source $::env(GRADE_REPAIR) }
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_margin clock_tree [report_stage cts]

# scan enable tree
# Every scan flop must be reached through buffers, or pairs of inverters,
# with eight loads at most on each net. Spare flops have their scan enable
# tied low and are not counted.
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![tied_low [$inst findITerm SCE]]} { incr flops }
}
set reached 0
set widest 0
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
      incr reached
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend queue [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
puts "scan enable tree: $reached of $flops scan flops, widest fanout $widest"
if {$reached != $flops || $widest > 8} { error "scan enable has no proper buffer tree" }

write_db $build/cts.odb
write_def $build/cts.def
