# spare clusters
# One cluster stands in each tile of a grid over the core, as near the
# tile's centre as the macros, their halo and the keep-out allow. A tile
# whose free part cannot hold a cluster gets none. Gate inputs and the
# flop's data, scan and reset pins are tied low, and the gates and tie nets
# are dont_touch. The flop's clock pin joins clk, so that the tree reaches it
# and no register is left unclocked, and the flop stays free for the tree
# builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_row 3.78
set spare_site 0.48
set spare_pitch_x 120.0
set spare_pitch_y [expr {30 * $spare_row}]
set spare_halo [expr {2 * $spare_row}]
set spare_mix {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_mux2_2 sg13g2_a21o_2 sg13g2_buf_4 sg13g2_sdfrbpq_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_clock [[$block findBTerm clk] getNet]
set spare_tie_loads 8

# cluster footprint, two rows with the tie cells
set spare_width 0.0
foreach name [concat $spare_mix [lrepeat 3 $tie_low]] {
  set spare_width [expr {$spare_width + [[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
}
set spare_width [expr {ceil($spare_width / 2.0 / $spare_site + 4) * $spare_site}]
set spare_height [expr {2 * $spare_row}]

# obstacles in microns
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu) - $spare_halo}] [expr {[$box yMin] / double($dbu) - $spare_halo}] \
    [expr {[$box xMax] / double($dbu) + $spare_halo}] [expr {[$box yMax] / double($dbu) + $spare_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc spare_fits {x y} {
  if {$x < $::core_left || $y < $::core_bottom || $x + $::spare_width > $::core_right || $y + $::spare_height > $::core_top} {
    return 0
  }
  foreach box $::obstacles {
    lassign $box left bottom right top
    if {$x < $right && $x + $::spare_width > $left && $y < $top && $y + $::spare_height > $bottom} { return 0 }
  }
  return 1
}

# one cluster a tile
set tie_master [[ord::get_db] findMaster $tie_low]
set clusters 0
set spare_cells 0
set columns [expr {int(ceil(($core_right - $core_left) / $spare_pitch_x))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $spare_pitch_y))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile_left [expr {$core_left + $column * $spare_pitch_x}]
    set tile_bottom [expr {$core_bottom + $row * $spare_pitch_y}]
    set tile_right [expr {min($tile_left + $spare_pitch_x, $core_right)}]
    set tile_top [expr {min($tile_bottom + $spare_pitch_y, $core_top)}]
    set centre_x [expr {($tile_left + $tile_right - $spare_width) / 2.0}]
    set centre_y [expr {($tile_bottom + $tile_top - $spare_height) / 2.0}]

    # nearest free spot in the tile, on sites and rows
    set best {}
    for {set y $tile_bottom} {$y + $spare_height <= $tile_top} {set y [expr {$y + $spare_row}]} {
      for {set x $tile_left} {$x + $spare_width <= $tile_right} {set x [expr {$x + 4 * $spare_site}]} {
        if {![spare_fits $x $y]} continue
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
      }
    }
    if {![llength $best]} continue
    lassign $best distance x y
    set x [expr {$core_left + round(($x - $core_left) / $spare_site) * $spare_site}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $spare_row) * $spare_row}]

    # cells in two rows
    set name spare_${row}_${column}
    set inputs {}
    set kept {}
    set cursor $x
    set level 0
    set index 0
    foreach master_name $spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      set width [expr {[$master getWidth] / double($dbu)}]
      if {$level == 0 && $cursor + $width > $x + $spare_width} {
        set cursor $x
        set level 1
      }
      set inst [odb::dbInst_create $block $master ${name}_$index]
      $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($y + $level * $spare_row) * $dbu)}]
      $inst setOrient [expr {$level ? "MX" : "R0"}]
      $inst setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {$master_name eq $spare_flop && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $spare_clock
          continue
        }
        lappend inputs [$inst findITerm [$mterm getName]]
      }
      if {$master_name ne $spare_flop} { lappend kept [$inst getName] }
      set cursor [expr {$cursor + $width}]
      incr index
      incr spare_cells
    }

    # tie cells, eight loads each
    set tie_index 0
    set tied {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
      set tie [odb::dbInst_create $block $tie_master ${name}_tie$tie_index]
      $tie setLocation [expr {round($cursor * $dbu)}] [expr {round(($y + $spare_row) * $dbu)}]
      set cursor [expr {$cursor + [$tie_master getWidth] / double($dbu)}]
      $tie setOrient MX
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_low$tie_index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] { $iterm connect $net }
      lappend kept [$tie getName]
      lappend tied [$net getName]
      incr tie_index
      incr spare_cells
    }
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets $tied]
    incr clusters
  }
}
global_connect
puts [format "spares: %d clusters, %d cells, %.1f x %.1f um pitch" $clusters $spare_cells $spare_pitch_x $spare_pitch_y]
