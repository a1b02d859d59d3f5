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
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $build/setup/rc.tcl
estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/stage_timing.tcl

set block [ord::get_db_block]

# nets of the router's remaining violations
# The router leaves a violation where it gave up, and extraction refuses a
# short, so those nets are routed again from their guides first.
set violating {}
set channel [open $build/reports/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
  foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set violating $name 1 }
  }
}
close $channel
puts "eco: [dict size $violating] nets in the router's remaining violations"

if {[dict size $violating]} {
  global_route -start_incremental
  dict for {name -} $violating {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_violations_drc.rpt -verbose 1
}

# extracted parasitics of the routed database
read_extracted $build/eco_before.spef
report_stage eco_before

# cells and connections before the repair
proc cell_state {inst} { list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }
proc net_pins {net} { lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] }
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

# repair on extracted timing
# Setup is repaired to 0.75 ns, which this extraction reads about 0.1 ns
# below sign-off's, so that the derivative keeps the slack of its first
# full pass. Repaired at the ends that miss alone, it was left anywhere
# from 0.44 to 0.72 ns by the spread of placement from run to run
# (runs d3 and d8). Hold keeps 0.1 ns in hand, as on the estimates.
set setup_margin 0.75
set hold_margin 0.10
source flow/margins.tcl
set_dont_use $repair_dont_use
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set downsize 0
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
if {$downsize} {
  source flow/downsize.tcl
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -hold -hold_margin $hold_margin

# legalization of the new and resized cells alone
# Every other cell is locked in place, so that the repair moves no clock
# buffer and reroutes no more nets than it changed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $locked] cells held in place while the repair was legalized"

# wires of every net whose pins changed or moved
set changed_nets 0
set taken_up 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]
}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set changed [expr {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
  }
  if {!$changed} continue
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
}
puts "eco: $changed_nets nets changed, $taken_up of them still had wires"
global_route -end_incremental

# detailed route of the changed nets
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# antenna cures on the detailed routes
# Diodes go beside the gates of each net that still breaks a rule, and the
# router takes up those nets again, for three rounds at most.
set rounds 0
while {[set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]] && $rounds < 3} {
  puts "eco: round [incr rounds] of antenna cures for $antennas nets"
  repair_antennas $antenna_cells -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}
write_db $build/eco.odb

read_extracted $build/eco.spef
report_stage eco
