source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

read_corner_views
read_timed_database $::env(ECO_START_DB)
source $build/setup/rc.tcl
set_dont_use $dont_use
source flow/stage_timing.tcl

# routing as in the release
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fanout_limit 8

# start state
proc cell_state {inst} { list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}
global_route -start_incremental

# queries
proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the start database" }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  expr {$count + [llength [$net getBTerms]]}
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# new cells
# Each cell starts at the place of its loads and is legalized into the
# fill later. Names of registers follow the patched RTL's synthesis.
set new_cells {}
# The database keeps the brackets of bus and generate names escaped.
proc odb_name {name} { string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name] }
proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}
set serial 0
proc new_net {name} {
  set net [odb::dbNet_create $::block [odb_name $name]]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}
proc connect {inst pins} {
  dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
}

# Clock, reset and tie nets take at most the fanout limit. A new sink goes
# to the nearest candidate net whose driver has room. A clock sink takes
# only a leaf whose buffer is within reach, so that its arrival stays that
# of the leaves around it, and a leaf of the release takes it only while it
# drives six sinks or fewer, so that its slew stays within the clock limit.
# A new leaf takes six.
set clock_reach [expr {40 * $dbu}]
set release_leaf_limit 7
set branch_limit 6
proc nearest_net {candidates location {domain ""} {reach ""}} {
  if {$reach eq ""} { set reach $::clock_reach }
  set clock [expr {$domain ne "" && ![string match reset* $domain]}]
  set added {}
  if {[dict exists $::branches $domain]} { set added [dict get $::branches $domain] }
  set best NULL
  set best_distance 0
  foreach net [concat $candidates $added] {
    set limit [expr {$clock ? ($net in $added ? $::branch_limit : $::release_leaf_limit) : $::fanout_limit}]
    if {[sinks $net] >= $limit} continue
    set source [driver $net]
    if {$source eq "NULL"} continue
    set gap [distance [center $source] $location]
    if {$clock && $gap > $reach} continue
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL" && $domain ne ""} { set best [branch_net $candidates $location $domain] }
  if {$best eq "NULL" && $clock && $reach < 1e9} {
    # a far leaf with room of the fanout limit, as the last resort
    foreach net [concat $candidates $added] {
      if {[sinks $net] >= $::fanout_limit || [driver $net] eq "NULL"} continue
      set gap [distance [center [driver $net]] $location]
      if {$best eq "NULL" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq "NULL"} { error "no candidate net with room near $location" }
  return $best
}

# Where no leaf within reach has room, a copy of the nearest leaf buffer
# on the same parent net gives a new leaf with the arrival of its siblings.
# The reset tree, which has no skew to keep, may branch further up.
set branches {}
proc branch_net {candidates location domain} {
  set levels [expr {[string match reset* $domain] ? 4 : 1}]
  set parents {}
  foreach net $candidates {
    for {set level 0} {$level < $levels} {incr level} {
      set source [driver $net]
      if {$source eq "NULL" || ![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} break
      set net [pin_net $source A]
      if {[sinks $net] < $::fanout_limit} {
        lappend parents [list [distance [center $source] $location] $source $net]
        break
      }
    }
  }
  if {![llength $parents]} { return NULL }
  lassign [lindex [lsort -integer -index 0 $parents] 0] gap source parent
  set index [incr ::serial]
  set buffer [add_cell [[$source getMaster] getName] "eco_branch_$index" $location]
  set net [new_net "eco_branch_net_$index"]
  set held_net [$parent isDoNotTouch]
  $parent setDoNotTouch 0
  connect $buffer [list A $parent X $net]
  $parent setDoNotTouch $held_net
  dict lappend ::branches $domain $net
  return $net
}
proc pin_nets {prefix pattern pin} {
  set nets {}
  set prefix [odb_name $prefix]
  set length [string length $prefix]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string equal -length $length $prefix $name] && [string match $pattern [string range $name $length end]]} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
  }
  return $nets
}

proc reset_nets {prefix} {
  set nets {}
  foreach net [pin_nets $prefix * RESET_B] {
    set source [driver $net]
    if {$source ne "NULL" && [[$source getMaster] getName] ne $::tie_high} { lappend nets $net }
  }
  return $nets
}

# ties for flops without a reset
set tie_groups {}
proc tie_net {lane location} {
  global tie_groups
  if {[dict exists $tie_groups $lane]} {
    set net [dict get $tie_groups $lane]
    if {[sinks $net] < $::fanout_limit} { return $net }
  }
  set index [incr ::serial]
  set tie [add_cell $::tie_high "eco_tie_$index" $location]
  set net [new_net "eco_tie_net_$index"]
  [$tie findITerm L_HI] connect $net
  dict set tie_groups $lane $net
  return $net
}

# scan flop with its reset and scan enable
# The clock is connected once the flop has its place.
set clock_pending {}
proc add_flop {name output clocks domain reset enable location} {
  set flop [add_cell sg13g2_sdfrbpq_1 "$name" $location]
  set net [new_net $output]
  connect $flop [list Q $net RESET_B $reset SCE $enable]
  lappend ::clock_pending [list $flop $clocks $domain]
  return $flop
}

set removed_cells {}
proc remove_cell {inst} {
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# dead logic
# A cell whose outputs reach nothing is removed, and so in turn are the
# cells that only fed it. Flops, macros and clock gates stay.
proc sweep {nets} {
  set names [lmap net $nets { $net getName }]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [sinks $net] > 0} continue
    set source [driver $net]
    if {$source eq "NULL"} {
      if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
      continue
    }
    set master [$source getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} continue
    set live 0
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend inputs [[$iterm getNet] getName] }
    }
    remove_cell $source
    odb::dbNet_destroy $net
    lappend names {*}$inputs
  }
}

# scan chains
# Hold buffers, delay cells and inverter pairs may sit between a flop and
# the next scan input, so links are followed through them.
proc is_delay {inst} { regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName] }
proc delay_output {inst} { $inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}] }
proc scan_successors {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend result $iterm
    } elseif {[is_delay [$iterm getInst]]} {
      set output [delay_output [$iterm getInst]]
      if {[$output getNet] ne "NULL"} { lappend result {*}[scan_successors [$output getNet]] }
    }
  }
  return $result
}
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
  set inst [$iterm getInst]
  if {![is_delay $inst]} { return 0 }
  set net [[delay_output $inst] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach port [$net getBTerms] {
    if {![string match scan_out* [$port getName]]} { return 0 }
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![scan_only $load]} { return 0 }
  }
  return 1
}
proc relink {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}
# A link is cut at the flop's output, so that the delay cells that hold
# repair put ahead of the next scan input stay with it.
proc scan_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [scan_only $iterm]} { lappend result $iterm }
  }
  return $result
}
# The scan path of a removed flop can start in an inverter that also
# serves its function. The cut is then made after the shared cells, with an
# inverter added where they invert, so that the chain keeps its polarity.
proc scan_cuts {net {inverted 0}} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[scan_only $iterm]} {
      lappend result [list $iterm $inverted]
    } elseif {[is_delay [$iterm getInst]]} {
      set inst [$iterm getInst]
      set output [[delay_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend result {*}[scan_cuts $output [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $result
}
proc unstitch {flop} {
  set previous [pin_net $flop SCD]
  set old {}
  foreach cut [scan_cuts [pin_net $flop Q]] {
    lassign $cut iterm inverted
    set source $previous
    if {$inverted} {
      set index [incr ::serial]
      set inverter [add_cell sg13g2_inv_1 "eco_scan_inverter_$index" [center [$iterm getInst]]]
      set source [new_net "eco_scan_net_$index"]
      connect $inverter [list A $previous Y $source]
    }
    lappend old [relink $iterm $source]
  }
  return $old
}
proc stitch_after {anchor flops} {
  set anchor_net [pin_net $anchor Q]
  set next [scan_loads $anchor_net]
  if {[llength $next] != 1} { error "[$anchor getName] has [llength $next] scan links" }
  set previous $anchor_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [pin_net $flop Q]
  }
  relink [lindex $next 0] $previous
}
proc trace_chains {} {
  set chains {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
      set next [scan_successors $net]
      if {![llength $next]} break
      if {[llength $next] > 1} { error "chain $index forks at [$net getName]" }
      set flop [[lindex $next 0] getInst]
      lappend chain [$flop getName]
      set net [pin_net $flop Q]
    }
    lappend chains $chain
  }
  return $chains
}
proc tour {start flops} {
  set order {}
  set here [center $start]
  while {[llength $flops]} {
    set best 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[distance [center [lindex $flops $i]] $here] < [distance [center [lindex $flops $best]] $here]} { set best $i }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    set here [center $flop]
  }
  return $order
}

# The held reset tree takes no new sink while its nets are dont_touch, so
# the hold is lifted for the edits and put back before any repair.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# chain of every flop, and the length that each clk chain will have
set chain_of {}
set chain_length {}
set index 0
foreach chain [trace_chains] {
  foreach name $chain { dict set chain_of $name $index }
  if {$index < 7} { dict set chain_length $index [llength $chain] }
  incr index
}

# lane edits
set vector_load [$block findNet u_sweep.vector_load]
set vector_parity [$block findNet u_sweep.vector_parity]
if {$vector_load eq "NULL" || $vector_parity eq "NULL"} { error "the sequencer's vector load nets are missing" }
set fields {beam_band 2 scale_tx 16 scale_rx 16}

for {set lane 0} {$lane < 4} {incr lane} {
  set region "gen_lane\[$lane\]"
  set unit "$region.u_lane"
  set bank_clocks [concat [pin_nets $region .region_* CLK] [pin_nets $region .vector_* CLK]]
  set pipe_clocks {}
  foreach pattern {.mult_* .sum_* .phase_* .tag*} {
    lappend pipe_clocks {*}[pin_nets $unit $pattern CLK]
  }
  set lane_flops {}

  # even bank from the release copies, odd bank beside it
  set even {}
  dict for {field width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set even $field $bit [inst "$region.region_$field\[$bit\]\$_DFF_P_"]
    }
  }
  set even_cells [concat {*}[lmap {field bits} $even { dict values $bits }]]
  set bank_center [centroid $even_cells]
  set load_even [new_net "$region.load_even"]
  set load_odd [new_net "$region.load_odd"]
  set gate [add_cell sg13g2_nor2b_1 "eco_load_even_$lane" $bank_center]
  connect $gate [list A $vector_parity B_N $vector_load Y $load_even]
  set gate [add_cell sg13g2_and2_1 "eco_load_odd_$lane" $bank_center]
  connect $gate [list A $vector_load B $vector_parity X $load_odd]

  set odd {}
  dict for {field bits} $even {
    dict for {bit flop} $bits {
      set location [center $flop]
      set live [pin_net $flop D]
      set twin [add_flop "$region.region_${field}_odd\[$bit\]\$_DFFE_PP_" "$region.region_${field}_odd\[$bit\]" \
        $bank_clocks bank$lane [tie_net $lane $location] [pin_net $flop SCE] $location]
      lappend lane_flops $twin
      dict set odd $field $bit $twin
      foreach {bank select side} [list $flop $load_even even $twin $load_odd odd] {
        set hold [add_cell sg13g2_mux2_1 "eco_load_${lane}_${field}_${bit}_$side" $location]
        set held [new_net "$region.region_${field}_${side}_next\[$bit\]"]
        [$bank findITerm D] disconnect
        connect $hold [list A0 [pin_net $bank Q] A1 $live S $select X $held]
        [$bank findITerm D] connect $held
      }
    }
  }

  # parity at the element stage
  set band_flop [inst "$unit.mult_a_band\$_DFF_P_"]
  set carried_flop [inst "$unit.mult_b_band\$_DFF_P_"]
  set element_band [pin_net $band_flop D]
  set element_place [center $band_flop]
  set parity [add_flop "$unit.tag\[2\]\[0\]\$_DFF_PP0_" "$unit.tag\[2\]\[0\]" $pipe_clocks pipe$lane \
    [nearest_net [reset_nets $unit] $element_place reset$lane] [pin_net $band_flop SCE] $element_place]
  [$parity findITerm D] connect [pin_net [inst "$unit.tag\[1\]\[0\]\$_DFF_PP0_"] Q]
  lappend lane_flops $parity
  set parity_net [pin_net $parity Q]

  # band bit from the word's bank
  # Every load of the even copy but the bank's own select and the scan
  # chain moves behind a parity select.
  for {set bit 0} {$bit < 2} {incr bit} {
    set flop [dict get $even beam_band $bit]
    set bank_net [pin_net $flop Q]
    set loads {}
    foreach iterm [$bank_net getITerms] {
      if {[$iterm isOutputSignal] || [scan_only $iterm] || [$iterm getInst] in $::new_cells} continue
      lappend loads $iterm
    }
    if {![llength $loads]} { error "[$flop getName] has no band loads" }
    set select [add_cell sg13g2_mux2_1 "eco_band_${lane}_$bit" [centroid [lmap iterm $loads { $iterm getInst }]]]
    set selected [new_net "$region.beam_band_word\[$bit\]"]
    connect $select [list A0 $bank_net A1 [pin_net [dict get $odd beam_band $bit] Q] S $parity_net X $selected]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $selected
    }
  }

  # scale of the word, selected at the element stage and carried
  set dead {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set sum [inst "$unit.sum_scale\[$bit\]\$_DFF_P_"]
    set select [add_cell sg13g2_mux4_1 "eco_scale_${lane}_$bit" $element_place]
    set scale [new_net "$unit.element_scale\[$bit\]"]
    connect $select [list A0 [pin_net [dict get $even scale_tx $bit] Q] A1 [pin_net [dict get $even scale_rx $bit] Q] \
      A2 [pin_net [dict get $odd scale_tx $bit] Q] A3 [pin_net [dict get $odd scale_rx $bit] Q] \
      S0 $element_band S1 $parity_net X $scale]
    set first [add_flop "$unit.mult_a_scale\[$bit\]\$_DFF_P_" "$unit.mult_a_scale\[$bit\]" $pipe_clocks pipe$lane \
      [tie_net $lane $element_place] [pin_net $band_flop SCE] $element_place]
    [$first findITerm D] connect $scale
    set second [add_flop "$unit.mult_b_scale\[$bit\]\$_DFF_P_" "$unit.mult_b_scale\[$bit\]" $pipe_clocks pipe$lane \
      [tie_net $lane [center $sum]] [pin_net $sum SCE] [center $sum]]
    [$second findITerm D] connect [pin_net $first Q]
    lappend dead [pin_net $sum D]
    [$sum findITerm D] disconnect
    [$sum findITerm D] connect [pin_net $second Q]
    lappend lane_flops $first $second
  }

  # band bits of the release, carried to the phase stage
  foreach flop [list $band_flop $carried_flop] {
    lappend dead {*}[unstitch $flop]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm disconnect
      lappend dead $net
    }
    remove_cell $flop
  }

  # new flops into the chain of the lane's even bank
  # The anchor is a flop of the bank with a plain scan link, on the
  # shortest chain that passes through the bank.
  set anchor ""
  foreach flop $even_cells {
    if {[llength [scan_loads [pin_net $flop Q]]] != 1 || ![dict exists $chain_of [$flop getName]]} continue
    set chain [dict get $chain_of [$flop getName]]
    if {$anchor eq "" || [dict get $chain_length $chain] < [dict get $chain_length $anchor_chain]} {
      set anchor $flop
      set anchor_chain $chain
    }
  }
  if {$anchor eq ""} { error "no flop of the even bank of lane $lane has a plain scan link" }
  dict incr chain_length $anchor_chain [llength $lane_flops]
  set order [tour $anchor $lane_flops]
  lappend dead [stitch_after $anchor $order]
  sweep $dead
  puts "eco: lane $lane adds [llength $lane_flops] flops after [$anchor getName]"
}

foreach net $held_nets { $net setDoNotTouch 1 }

# legalization into the fill
# Each new cell takes the nearest run of fill cells that is wide enough,
# within 40 rows. Only those fill cells go.
set fill_runs {}
proc collect_fill {} {
  global fill_runs fillers
  set rows {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  set fill_runs {}
  dict for {y cells} $rows {
    set runs {}
    set run {}
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x width inst
      if {$x != $end && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run $cell
      set end [expr {$x + $width}]
    }
    if {[llength $run]} { lappend runs $run }
    dict set fill_runs $y $runs
  }
}
set removed_fill 0
proc take_fill {inst} {
  global fill_runs row_height removed_fill
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  set best_cost 0
  dict for {row_y runs} $fill_runs {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 40 * $row_height} continue
    set index 0
    foreach run $runs {
      set start [lindex $run 0 0]
      set stop [expr {[lindex $run end 0] + [lindex $run end 1]}]
      if {$stop - $start >= $width} {
        set place [expr {max($start, min($x, $stop - $width))}]
        set cost [expr {abs($place - $x) + $dy}]
        if {![llength $best] || $cost < $best_cost} {
          set best [list $row_y $index $place]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {![llength $best]} { error "no fill near [$inst getName] wide enough for it" }
  lassign $best row_y index place
  set runs [dict get $fill_runs $row_y]
  set run [lindex $runs $index]
  set keep_before {}
  set keep_after {}
  set orient ""
  foreach cell $run {
    lassign $cell cell_x cell_width filler
    if {$cell_x + $cell_width <= $place} {
      lappend keep_before $cell
    } elseif {$cell_x >= $place + $width} {
      lappend keep_after $cell
    } else {
      set orient [$filler getOrient]
      odb::dbInst_destroy $filler
      incr removed_fill
    }
  }
  # the cell sits at the left edge of what was cleared, so no gap is left
  # between it and the fill that stays before it
  set cleared_start [expr {[llength $keep_before] ? [lindex $keep_before end 0] + [lindex $keep_before end 1] : [lindex $run 0 0]}]
  $inst setOrient $orient
  $inst setLocation $cleared_start $row_y
  $inst setPlacementStatus PLACED
  set replacement {}
  if {[llength $keep_before]} { lappend replacement $keep_before }
  if {[llength $keep_after]} { lappend replacement $keep_after }
  dict set fill_runs $row_y [lreplace $runs $index $index {*}$replacement]
}
proc legalize_new {} {
  collect_fill
  set pending {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]]} continue
    if {[[$inst getMaster] getName] in $::fillers} continue
    lappend pending [list [[$inst getMaster] getWidth] $inst]
  }
  foreach item [lsort -integer -decreasing -index 0 $pending] {
    set inst [lindex $item 1]
    set width [lindex $item 0]
    if {[dict exists $::legal [$inst getName]] && [dict get $::legal [$inst getName]] == $width} continue
    take_fill $inst
    dict set ::legal [$inst getName] $width
  }
}
set legal {}
legalize_new

# clocks of the placed new flops, then the new leaves' places
foreach item $clock_pending {
  lassign $item flop clocks domain
  set net [nearest_net $clocks [center $flop] $domain]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$flop findITerm CLK] connect $net
  $net setDoNotTouch $held_net
}
legalize_new

# buffering of the new nets
# The release cells stay as they are, and only new nets and nets whose
# pins changed may get buffers. Existing nets that the estimate finds over
# the margins passed sign-off on the routed wires and stay as they are.
# Repairs also shift neighbours by a site, so the release cells are locked.
set held {}
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [[$inst getMaster] getName] in $fillers} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
source flow/margins.tcl
set_dont_use $repair_dont_use
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize_new
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_of(global_route) -skip_pin_swap
legalize_new

check_placement -verbose

# hold at the new cells
estimate_parasitics -placement
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin
legalize_new
check_placement -verbose
foreach object $held { $object setDoNotTouch 0 }
foreach inst $placed { $inst setPlacementStatus PLACED }
global_connect

# wires of every net whose pins changed or moved
proc snapshot {} {
  set ::pass_cells {}
  foreach inst [$::block getInsts] { dict set ::pass_cells [$inst getName] [cell_state $inst] }
  set ::pass_nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} { dict set ::pass_nets [$net getName] [net_pins $net] }
  }
}
set changed_nets {}
proc reroute {report {record 0}} {
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $::pass_nets $name] || [dict get $::pass_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set cell [$iterm getInst]
      set changed [expr {![dict exists $::pass_cells [$cell getName]] || [dict get $::pass_cells [$cell getName]] ne [cell_state $cell]}]
    }
    if {!$changed} continue
    if {$name ni $::changed_nets} { lappend ::changed_nets $name }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  if {$record} {
    estimate_parasitics -global_routing -spef_file $::build/route_global.spef
    report_stage route_repaired
    write_db $::build/route_global.odb
  }
  detailed_route -output_drc $report -verbose 1
}
set pass_cells $cells_before
set pass_nets $nets_before
# The global-route estimate of this pass is kept for the correlation
# figures, as the release keeps that of its last repair.
reroute $build/reports/eco_drc.rpt 1

# hold on the routed wires
# The new sinks shift some clock leaves, and paths of the release that
# were close to the hold limit can miss it. Each such end gets a delay cell
# ahead of it, where setup has room for it.
read_extracted $build/eco_routed.spef
snapshot
global_route -start_incremental
set routed_hold_margin 0.05
set hold_cells 0
set fixed {}
foreach corner {slow fast} {
  with_output_to_variable ends [list report_checks -path_delay min -scenes $corner -slack_max $routed_hold_margin \
    -format end -group_path_count 100000 -endpoint_path_count 1 -digits 4]
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)/(\w+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name pin slack]} continue
    if {[dict exists $fixed $name/$pin]} continue
    set cell [$block findInst $name]
    if {$cell eq "NULL"} { error "hold end $name/$pin is not in the database" }
    set setup [get_property [get_pins [odb_name $name]/$pin] slack_max]
    if {$setup < 1.0} {
      puts "eco: hold end $name/$pin ($slack ns at $corner) left, its setup slack is $setup ns"
      continue
    }
    set iterm [$cell findITerm $pin]
    set delay [add_cell sg13g2_dlygate4sd1_1 "eco_hold_$hold_cells" [center $cell]]
    set delayed [new_net "eco_hold_net_$hold_cells"]
    connect $delay [list A [$iterm getNet] X $delayed]
    relink $iterm $delayed
    dict set fixed $name/$pin 1
    incr hold_cells
    puts "eco: hold end $name/$pin ($slack ns at $corner) gets a delay cell"
  }
}
if {$hold_cells} {
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  legalize_new
  foreach inst $placed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
  reroute $build/reports/eco_hold_drc.rpt
} else {
  global_route -end_incremental
}
check_antennas -report_file $build/reports/eco_antennas.rpt

# record
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getName] ni $fillers} {
    dict incr added [[$inst getMaster] getName]
  }
}
set channel [open $build/reports/eco_changes.txt w]
puts $channel "cells added [tcl::mathop::+ 0 {*}[dict values $added]]"
dict for {master count} $added { puts $channel "  $master $count" }
puts $channel "cells removed [llength $removed_cells]"
foreach name $removed_cells { puts $channel "  $name" }
puts $channel "fill cells removed $removed_fill"
puts $channel "nets rerouted [llength $changed_nets]"
foreach name [lsort $changed_nets] { puts $channel "  $name" }
close $channel

# chain record
set record [open $build/scan_chains.txt w]
set index 0
foreach chain [trace_chains] {
  set clock [expr {$index < 7 ? "clk" : "hclk"}]
  puts $record "chain $index $clock [llength $chain] $chain"
  puts "eco: chain $index has [llength $chain] flops"
  incr index
}
close $record

write_db $build/eco.odb
