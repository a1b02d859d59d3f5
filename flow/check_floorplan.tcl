source flow/kit.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(CHECK_DB)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set failures {}
set lines {}
proc result {item value limit passed} {
  lappend ::lines [format "%-34s %-22s %-24s %s" $item $value $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} { lappend ::failures $item }
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc area {rect} { expr {double([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])} }
proc clip {a b} {
  set clipped [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
  if {[lindex $clipped 0] >= [lindex $clipped 2] || [lindex $clipped 1] >= [lindex $clipped 3]} { return {} }
  return $clipped
}

set core [box [$block getCoreArea]]
set die [box [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top

# lane macros by name
# Release 1.0 has four lanes, the derivative two, each with one position
# and one trim macro of the kit's kinds named for the build.
set lanes [expr {[info exists ::env(CHECK_LANES)] ? $::env(CHECK_LANES) : 4}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {gen_lane\\?\[(\d)\\?\]\.u_lane\.u_(pos|trim)_ram\.u_macro} [$inst getName] -> lane kind]} {
    result "macro [$inst getName]" unknown "a lane memory" 0
    continue
  }
  dict set macros $lane $kind $inst
  set master [[$inst getMaster] getName]
  set wanted [lindex $macro_names [expr {$kind eq "pos" ? 0 : 1}]]
  result "macro L$lane $kind kind" $master $wanted [expr {$master eq $wanted}]
}
set macro_count [tcl::mathop::+ 0 {*}[lmap kinds [dict values $macros] { dict size $kinds }]]
result "lane macros" $macro_count [expr {2 * $lanes}] [expr {$macro_count == 2 * $lanes && [dict size $macros] == $lanes}]
if {$macro_count != 2 * $lanes} { error "floorplan check: [join $failures {, }]" }

# macro legality and orientation
# Rows L0 and L2 are mirrored so their pins face north, L1 and L3 face south.
set orients {0 MX 1 R0 2 MX 3 R0}
set macro_boxes {}
dict for {lane kinds} $macros {
  dict for {kind inst} $kinds {
    set rect [box [$inst getBBox]]
    lassign [$inst getLocation] x y
    set name "macro L$lane $kind"
    result "$name orientation" [$inst getOrient] [dict get $orients $lane] [expr {[$inst getOrient] eq [dict get $orients $lane]}]
    result "$name inside core" [format "%.2f %.2f" [microns $x] [microns $y]] "core" [expr {[clip $rect $core] eq $rect}]
    set grid [expr {round(0.005 * $dbu)}]
    result "$name on grid" [format "%.3f %.3f" [microns $x] [microns $y]] "0.005 um" [expr {$x % $grid == 0 && $y % $grid == 0}]
    result "$name fixed" [$inst getPlacementStatus] "FIRM or LOCKED" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    foreach other $macro_boxes {
      if {[overlaps $rect $other]} { result "$name overlap" yes none 0 }
    }
    lappend macro_boxes $rect
  }
}
proc row_box {lane} {
  set position [box [[dict get $::macros $lane pos] getBBox]]
  set trim [box [[dict get $::macros $lane trim] getBBox]]
  list [lindex $position 0] [lindex $position 1] [lindex $trim 2] [lindex $trim 3]
}
for {set lane 0} {$lane < $lanes} {incr lane} { set macro_row($lane) [row_box $lane] }
result "L0 at south core edge" [format "%.2f" [microns [lindex $macro_row(0) 1]]] [format "%.2f" [microns $core_bottom]] \
  [expr {[lindex $macro_row(0) 1] == $core_bottom}]
if {$lanes == 4} {
  result "L1 back to back with L2" [format "%.2f" [microns [lindex $macro_row(2) 1]]] [format "%.2f" [microns [lindex $macro_row(1) 3]]] \
    [expr {[lindex $macro_row(2) 1] == [lindex $macro_row(1) 3]}]
}

# keep-out
# One fifth of the core width by one quarter of its height, in the north-east
# corner, with a placement blockage and a routing blockage on every layer.
set keepout {}
foreach blockage [$block getBlockages] {
  set rect [box [$blockage getBBox]]
  if {[lindex $rect 2] >= $core_right && [lindex $rect 3] >= $core_top} { set keepout $rect }
}
result "keep-out placement blockage" [expr {[llength $keepout] ? "found" : "none"}] "north-east corner" [llength $keepout]
if {![llength $keepout]} { error "floorplan check: [join $failures {, }]" }
set keepout_width [expr {$core_right - [lindex $keepout 0]}]
set keepout_height [expr {$core_top - [lindex $keepout 1]}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
result "keep-out width / core width" [format "%.3f" [expr {double($keepout_width) / $core_width}]] "0.200 +- 0.005" \
  [expr {abs(double($keepout_width) / $core_width - 0.2) <= 0.005}]
result "keep-out height / core height" [format "%.3f" [expr {double($keepout_height) / $core_height}]] "0.250 +- 0.005" \
  [expr {abs(double($keepout_height) / $core_height - 0.25) <= 0.005}]
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[box [$obstruction getBBox]] eq $keepout} { lappend blocked [[[$obstruction getBBox] getTechLayer] getName] }
}
set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend unblocked [$layer getName] }
}
result "keep-out routing blockage" [expr {[llength $unblocked] ? "open on [join $unblocked ,]" : "every layer"}] "every layer" \
  [expr {![llength $unblocked]}]
set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $keepout]} { incr intruders }
}
result "cells in keep-out" $intruders 0 [expr {$intruders == 0}]
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box $sbox] $keepout]} { incr wires }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[overlaps [box $shape] $keepout]} { incr wires }
    }
  }
}
result "wires in keep-out" $wires 0 [expr {$wires == 0}]
set row_shapes 0
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $keepout]} { incr row_shapes }
}
result "rows in keep-out" $row_shapes 0 [expr {$row_shapes == 0}]
set top_row $macro_row([expr {$lanes - 1}])
set channel [expr {[lindex $keepout 1] - [lindex $top_row 3]}]
result "L[expr {$lanes - 1}] top below keep-out" [format "%.2f um" [microns $channel]] "0 to 15.12 um" \
  [expr {$channel >= 0 && $channel <= round(15.12 * $dbu)}]

# utilization
# Standard-cell area, scan flops in, over the core less the macros and the
# part of the keep-out inside the core.
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set rect [box [$inst getBBox]]
  set cell_area [expr {$cell_area + [area $rect]}]
  lappend cells [list [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}] [area $rect]]
}
set free [expr {[area $core] - [tcl::mathop::+ {*}[lmap rect $macro_boxes { area $rect }]] - [area [clip $keepout $core]]}]
# After repair the area has grown by design, and the figure is only shown.
set utilization [expr {$cell_area / $free}]
if {[info exists ::env(CHECK_REPAIRED)]} {
  result "utilization after repair" [format "%.2f%%" [expr {100 * $utilization}]] "shown only" 1
} else {
  result "utilization" [format "%.2f%%" [expr {100 * $utilization}]] "53.00% +- 1.00" [expr {abs($utilization - 0.53) <= 0.01}]
}

# region densities
# Regions follow the macro rows: the two logic bands and the north band span
# the core, the east strips lie beside the macro rows east of the trim macros,
# the west channel beside them west of the position macros, and the macro gaps
# between the position and trim macros of each row. A region's
# density is the area of the cells whose centres lie in it over its rows.
proc macro_gap {low high} {
  set left [lindex [box [[dict get $::macros $low pos] getBBox]] 2]
  set right [lindex [box [[dict get $::macros $low trim] getBBox]] 0]
  list $left [lindex $::macro_row($low) 1] $right [lindex $::macro_row($high) 3]
}
set macro_right [lindex $macro_row(0) 2]
set macro_left [lindex $macro_row(0) 0]
if {$lanes == 2} {
  set regions [list \
    "band 01" [list $core_left [lindex $macro_row(0) 3] $core_right [lindex $macro_row(1) 1]] \
    "north band" [list $core_left [lindex $macro_row(1) 3] [lindex $keepout 0] $core_top] \
    "east strip L0" [list $macro_right $core_bottom $core_right [lindex $macro_row(0) 3]] \
    "east strip L1" [list $macro_right [lindex $macro_row(1) 1] $core_right [lindex $macro_row(1) 3]] \
    "west channel L0" [list $core_left $core_bottom $macro_left [lindex $macro_row(0) 3]] \
    "west channel L1" [list $core_left [lindex $macro_row(1) 1] $macro_left [lindex $macro_row(1) 3]] \
    "macro gap L0" [macro_gap 0 0] \
    "macro gap L1" [macro_gap 1 1]]
} else {
  set regions [list \
    "band 01" [list $core_left [lindex $macro_row(0) 3] $core_right [lindex $macro_row(1) 1]] \
    "band 23" [list $core_left [lindex $macro_row(2) 3] $core_right [lindex $macro_row(3) 1]] \
    "north band" [list $core_left [lindex $macro_row(3) 3] [lindex $keepout 0] $core_top] \
    "east strip L0" [list $macro_right $core_bottom $core_right [lindex $macro_row(0) 3]] \
    "east strip L1 L2" [list $macro_right [lindex $macro_row(1) 1] $core_right [lindex $macro_row(2) 3]] \
    "east strip L3" [list $macro_right [lindex $macro_row(3) 1] $core_right [lindex $macro_row(3) 3]] \
    "west channel L0" [list $core_left $core_bottom $macro_left [lindex $macro_row(0) 3]] \
    "west channel L1 L2" [list $core_left [lindex $macro_row(1) 1] $macro_left [lindex $macro_row(2) 3]] \
    "west channel L3" [list $core_left [lindex $macro_row(3) 1] $macro_left [lindex $macro_row(3) 3]] \
    "macro gap L0" [macro_gap 0 0] \
    "macro gap L1 L2" [macro_gap 1 2] \
    "macro gap L3" [macro_gap 3 3]]
}
set row_boxes [lmap row [$block getRows] { box [$row getBBox] }]
dict for {name region} $regions {
  set room 0.0
  foreach rect $row_boxes {
    set part [clip $rect $region]
    if {[llength $part]} { set room [expr {$room + [area $part]}] }
  }
  set used 0.0
  foreach cell $cells {
    lassign $cell x y size
    if {$x >= [lindex $region 0] && $x < [lindex $region 2] && $y >= [lindex $region 1] && $y < [lindex $region 3]} {
      set used [expr {$used + $size}]
    }
  }
  if {$room <= 0} {
    result "density $name" "no rows" "<= 65%" 0
    continue
  }
  result "density $name" [format "%.1f%%" [expr {100 * $used / $room}]] "<= 65%" [expr {$used / $room <= 0.65}]
}

# pin sides
proc pin_side {bterm} {
  set rect {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { set rect [box $shape] }
  }
  if {![llength $rect]} { return [list none {}] }
  lassign $::die left bottom right top
  if {[lindex $rect 3] == $top} { return [list north $rect] }
  if {[lindex $rect 1] == $bottom} { return [list south $rect] }
  if {[lindex $rect 0] == $left} { return [list west $rect] }
  if {[lindex $rect 2] == $right} { return [list east $rect] }
  return [list inside $rect]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_side $bterm] side rect
  switch -glob -- $name {
    imu_* - mp_* { set ok [expr {$side eq "west"}] }
    wt_* { set ok [expr {$side eq "east" && [lindex $rect 3] <= [lindex $keepout 1]}] }
    test_mode - scan_* - mbist_* { set ok [expr {$side eq "south" && [lindex $rect 0] >= $macro_right}] }
    default { set ok [expr {$side eq "north" && [lindex $rect 2] <= [lindex $keepout 0]}] }
  }
  if {!$ok} { lappend misplaced "$name ($side)" }
}
result "pins on their sides" [expr {[llength $misplaced] ? [lindex $misplaced 0] : "all"}] "by interface" [expr {![llength $misplaced]}]

# supply
# Every supply pin of a cell is on VDD or VSS, and every Metal4 supply pin of
# a macro has a via to the grid above it.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr loose }
    }
  }
}
result "supply pins on VDD or VSS" "$loose loose" 0 [expr {$loose == 0}]
set via_boxes {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach part [$sbox getViaBoxes] {
        if {[[$part getTechLayer] getName] eq "Metal4"} { dict lappend via_boxes $name [box $part] }
      }
    }
  }
}
set unfed {}
dict for {lane kinds} $macros {
  dict for {kind inst} $kinds {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} continue
          set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $transform apply $rect
          set fed 0
          foreach via [dict get $via_boxes $net] {
            if {[overlaps $via [box $rect]]} { set fed 1; break }
          }
          if {!$fed} { lappend unfed "L$lane $kind [$mterm getName]" }
        }
      }
    }
  }
}
result "macro supply pins fed" [expr {[llength $unfed] ? "[llength $unfed] unfed" : "all"}] "all" [expr {![llength $unfed]}]

# routing layers
# Signals stop at Metal5, and nothing of the block lies on TopMetal2.
set top_layer [$block getMaxRoutingLayer]
set top_name [expr {$top_layer > 0 ? [[$tech findRoutingLayer $top_layer] getName] : "unset"}]
result "top signal layer" $top_name Metal5 [expr {$top_name eq "Metal5"}]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} { incr high }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} { incr high }
      if {$layer eq "TopMetal2"} { incr high }
    }
  }
}
result "shapes above their layers" $high 0 [expr {$high == 0}]

# scan chains
# Each chain runs from its scan input through scan data pins to its scan
# output, within one clock: chains 0 to 6 on clk, chain 7 on hclk. No chain
# ends on a synchronizer's first stage, whose data logic starts only at flops
# of the other clock or at a high tie.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set inst [driver $net]
    if {$inst eq "NULL"} { return none }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}
proc is_flop {inst} { string match sg13g2_sdfrbp* [[$inst getMaster] getName] }
proc cone_sources {flop} {
  set sources {}
  set queue [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 200} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} { lappend sources port }
    set inst [driver $net]
    if {$inst eq "NULL"} continue
    if {[is_flop $inst]} {
      lappend sources [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      lappend sources tie
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sources macro
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
      }
    }
  }
  lsort -unique $sources
}
# spare flops
# A flop whose scan enable is tied low is a spare cell. Every input of it
# but the clock must be tied low, and it stays out of the chain and enable
# counts.
proc is_spare {inst} { tied_low [$inst findITerm SCE] }
set scan_flops 0
set spare_flops 0
set spare_tied 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {![is_spare $inst]} {
    incr scan_flops
    continue
  }
  incr spare_flops
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? $iterm : [continue]} }]
  if {[llength [lmap iterm $inputs { expr {[tied_low $iterm] ? [continue] : $iterm} }]] == 0} { incr spare_tied }
}
if {$spare_flops} {
  result "spare flops tied low" "$spare_tied of $spare_flops" "all" [expr {$spare_tied == $spare_flops}]
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfr* [[$inst getMaster] getName]]} { incr plain_flops }
}
result "flops without scan" $plain_flops 0 [expr {$plain_flops == 0}]
# Repair may put buffers, delay cells or inverter pairs into the chains and the enable
# tree, so both are followed through them, counting inversions.
proc repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName] }
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set output [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst $inverted]
      }
    }
  }
  return $found
}
set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set expected [expr {$index == 7 ? "hclk" : "clk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domains {}
  set last NULL
  set ended 0
  set inverted 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next NULL
    foreach load [reached $net] {
      lassign $load kind target parity
      if {$kind eq "SCD"} { set next $target; set inverted [expr {$inverted || $parity}] }
      if {$kind eq "port" && $target eq "scan_out\[$index\]"} { set ended 1; set inverted [expr {$inverted || $parity}] }
    }
    if {$next eq "NULL"} break
    incr length
    set last $next
    lappend domains [clock_port [[$next findITerm CLK] getNet]]
    set net [[$next findITerm Q] getNet]
  }
  set domains [lsort -unique $domains]
  set first_stage 0
  if {$last ne "NULL"} {
    set sources [cone_sources $last]
    set clocks [lsearch -all -inline -regexp $sources {^h?clk$}]
    set first_stage [expr {$sources eq "tie" || ([llength $clocks] && $expected ni $clocks \
      && "macro" ni $sources && "tie" ni $sources)}]
  }
  result "chain $index" "$length flops, [join $domains ,]" "$expected, to scan_out\[$index\]" \
    [expr {$length > 0 && $ended && !$inverted && $domains eq $expected && !$first_stage}]
  incr stitched $length
}
result "flops in chains" "$stitched of $scan_flops" "all" [expr {$stitched == $scan_flops}]
set enable_loads 0
set enable_inverted 0
foreach load [reached [[$block findBTerm scan_en] getNet]] {
  lassign $load kind target parity
  if {$kind eq "SCE"} { incr enable_loads; set enable_inverted [expr {$enable_inverted || $parity}] }
}
set enable_fanout 0
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]] || [$net getName] eq "scan_en"} {
    set enable_fanout [expr {max($enable_fanout, [llength [$net getITerms]] - 1)}]
  }
}
result "scan enable reaches" "$enable_loads flops, fanout $enable_fanout" "all, fanout <= 8" \
  [expr {$enable_loads == $scan_flops && !$enable_inverted && $enable_fanout <= 8}]

file mkdir $build/reports
set report [open $build/reports/floorplan_check_[file rootname [file tail $::env(CHECK_DB)]].txt w]
puts $report [format "%-34s %-22s %-24s %s" check measured target result]
foreach line $lines { puts $report $line }
close $report
foreach line $lines { puts $line }
if {[llength $failures]} { error "floorplan check failed: [join $failures {, }]" }
puts "floorplan check passed"
