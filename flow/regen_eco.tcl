source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

read_corner_views
read_timed_database $::env(REGEN_START_DB)
source $build/setup/rc.tcl
estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
source flow/stage_timing.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing of the changed nets
# The new wires stay on Metal2 to Metal4, so that Via4 and the layers above
# are left as they were.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# start state
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc cell_state {inst} { list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
global_route -start_incremental

# stored period and the written word
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the start database" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the start database" }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set period {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend period [find_inst "u_regs.regen_period\[$bit\]\$_DFF_PP0_"]
}
set word u_table_port.request_wdata
if {[[[lindex $period 11] findITerm D] getNet] ne [find_net "$word\[11\]"]} {
  error "the stored period's bit 11 is not loaded from $word\[11\]"
}
set period_x 0
set period_y 0
foreach flop $period {
  lassign [center $flop] x y
  incr period_x $x
  incr period_y $y
}
set period_center [list [expr {$period_x / 12}] [expr {$period_y / 12}]]

# literals of the word
# A complement is taken from an inverter that the design already has on
# the bit, the one nearest the stored period, unless that inverter's output
# is wired above Metal4. A spare inverter makes it then, since the new
# wires stay below Metal5.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc upper_wiring {net} {
  if {[$net getWire] eq "NULL"} { return 0 }
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$::shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} { return 1 }
  }
  return 0
}
proc complement {bit} {
  set best NULL
  foreach iterm [[find_net "$::word\[$bit\]"] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [upper_wiring [[$inst findITerm Y] getNet]]} continue
    if {$best eq "NULL" || [distance [center $inst] $::period_center] < [distance [center $best] $::period_center]} {
      set best $inst
    }
  }
  expr {$best eq "NULL" ? "NULL" : [[$best findITerm Y] getNet]}
}
set signals {}
for {set bit 0} {$bit < 12} {incr bit} { dict set signals x$bit [find_net "$word\[$bit\]"] }
set literals {}
foreach bit {1 2 3 8 9} {
  set net [complement $bit]
  if {$net eq "NULL"} {
    lappend literals nx$bit inv [list A x$bit]
  } else {
    dict set signals nx$bit $net
  }
}

# new clamp
# The stored value is the word, or 2,999 where the word is larger: bits 11
# and 10 equal those of the old clamp and keep their gates. gt is the word
# above 2,999, x11 & (x10 | x9 x8 x7 (x6 | x5 x4 x3)).
set cone {
  t1   nand2 {A x5 B x4}
  a    nor2  {A t1 B nx3}
  nb   nor2  {A x6 B a}
  t2   nor2  {A nx9 B nx8}
  t3   nand2 {A t2 B x7}
  c    nor2  {A t3 B nb}
  d    nor2  {A x10 B c}
  nx11 inv   {A x11}
  gt   nor2  {A nx11 B d}
  ngt  inv   {A gt}
  nx0  inv   {A x0}
  v9   nand2 {A nx9 B ngt}
  v8   nand2 {A nx8 B ngt}
  v7   mux2  {S x7 A0 gt A1 x7}
  v6   mux2  {S gt A0 x6 A1 ngt}
  v5   mux2  {S x5 A0 gt A1 x5}
  v4   mux2  {S x4 A0 gt A1 x4}
  v3   nor2  {A nx3 B gt}
  v2   nand2 {A nx2 B ngt}
  v1   nand2 {A nx1 B ngt}
  v0   nand2 {A nx0 B ngt}
}
set cone [concat $literals $cone]

# free spares
# A spare is free while every input is tied low and its output is open.
# The clamp takes the clusters nearest the stored period, as many as hold
# enough free spares of each kind.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    } elseif {![tied_low $iterm]} {
      return 0
    }
  }
  return 1
}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_\d+$} [$inst getName] -> cluster] || ![free_spare $inst]} continue
  dict lappend clusters $cluster $inst
}
proc cluster_center {cells} {
  set points [lmap inst $cells { center $inst }]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}
set needed {}
foreach {gate kind pins} $cone { dict incr needed sg13g2_${kind}_2 }
set ranked [lsort -integer -index 1 [lmap {cluster cells} $clusters {
  list $cluster [distance [cluster_center $cells] $period_center]
}]]
set spares {}
set chosen {}
foreach item $ranked {
  set cluster [lindex $item 0]
  set short 0
  dict for {master count} $needed {
    if {![dict exists $spares $master] || [llength [dict get $spares $master]] < $count} { set short 1 }
  }
  if {!$short} break
  lappend chosen $cluster
  foreach inst [dict get $clusters $cluster] { dict lappend spares [[$inst getMaster] getName] $inst }
}
puts "regen: clusters [join $chosen {, }]"

# each gate on the nearest free spare of its kind
# A gate is drawn to its inputs and to the stored period.
set placed {}
set used {}
foreach {gate kind pins} $cone {
  set points [list $period_center]
  if {[string match v* $gate]} { lappend points [center [lindex $period [string range $gate 1 end]]] }
  foreach {pin signal} $pins {
    if {[dict exists $placed $signal]} {
      lappend points [center [dict get $placed $signal]]
    } else {
      lappend points [center [driver [dict get $signals $signal]]]
    }
  }
  set target [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set master sg13g2_${kind}_2
  set best NULL
  foreach inst [dict get $spares $master] {
    if {$inst in $used} continue
    if {$best eq "NULL" || [distance [center $inst] $target] < [distance [center $best] $target]} { set best $inst }
  }
  if {$best eq "NULL"} { error "no free $master left for $gate" }
  lappend used $best
  dict set placed $gate $best

  # spares and tie nets are dont_touch, and stay so once connected
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  foreach {pin signal} $pins { [$best findITerm $pin] connect [dict get $signals $signal] }
  set output [odb::dbNet_create $block "u_regs.regen_clamp_$gate"]
  [$best findITerm [expr {$kind eq "mux2" ? "X" : "Y"}]] connect $output
  $best setDoNotTouch 1
  dict set signals $gate $output
  puts [format "regen: %-4s %-6s on %-14s %6.1f um from its target" $gate $kind [$best getName] \
    [expr {[distance [center $best] $target] / double($dbu)}]]
}

# stored period from the new clamp
for {set bit 0} {$bit < 10} {incr bit} {
  set iterm [[lindex $period $bit] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $signals v$bit]
}

# wires of every net whose pins changed
# Gates of the old clamp that lose their load stay in place, with their
# inputs connected.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  if {[upper_wiring $net]} { error "$name has wires above Metal4 and would change those masks" }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
    error "[$inst getName] was added, moved or resized"
  }
}
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_regen.rpt
estimate_parasitics -global_routing -spef_file $build/regen_global.spef
report_stage route_repaired
write_db $build/regen_global.odb

# other nets held
# The router also rips up and reroutes neighbours of the nets that it
# routes. Every other routed net is therefore made special for the detailed
# route, with its wires copied as special wires and its own wires set aside,
# and is restored afterwards.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $rerouted || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set copy [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $copy $via $x $y NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "regen: [llength $held] nets held as special wiring"

# detailed route
# No diode can be added, so an antenna on a new wire is a failure of the
# stage, to be mended by routing.
detailed_route -output_drc $build/reports/regen_drc.rpt -verbose 1 -top_routing_layer Metal4 -bridge_antennas
foreach item $held {
  lassign $item net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
    error "the router added, moved or resized [$inst getName]"
  }
}
set antennas [check_antennas -report_file $build/reports/regen_antennas.rpt]
if {$antennas} { error "$antennas nets break the antenna rules" }

# record
set channel [open $build/reports/regen_changes.txt w]
puts $channel "spares used [llength $used]"
foreach {gate kind pins} $cone {
  set inst [dict get $placed $gate]
  lassign [center $inst] x y
  puts $channel [format "  %-4s %-15s %-14s %7.1f %7.1f" $gate [[$inst getMaster] getName] [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $channel "nets rerouted [llength $rerouted]"
foreach name [lsort $rerouted] { puts $channel "  $name" }
set reach [expr {250 * $dbu}]
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_\d+$} [$inst getName]] || [distance [center $inst] $period_center] > $reach} continue
  if {[free_spare $inst] || [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    dict lappend left [[$inst getMaster] getName] [$inst getName]
  }
}
puts $channel "spares left within 250 um of the stored period"
foreach master [lsort [dict keys $left]] {
  puts $channel "  $master [llength [dict get $left $master]] [lsort -dictionary [dict get $left $master]]"
}
close $channel

write_db $build/regen.odb
