source flow/kit.tcl
source $build/setup/cells.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build/synth/bsu_synth.v
link_design bsu

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# frozen outline
# The outline is the one frozen with the RTL, set from the 53% starting
# utilization of the frozen netlist. It stays fixed whatever later
# synthesis or repair changes do to the cell area.
set site_width 0.48
set row_height 3.78
set core_width 1825.44
set core_height 1217.16
set keepout_channel 0.0
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $build/setup/tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# keep-out, north-east corner
set keepout_left [snap [expr {$core_right - $core_width / 5.0}] $site_width]
set keepout_bottom [expr {$core_top - [snap [expr {$core_height / 4.0}] $row_height]}]
set keepout [list [dbu $keepout_left] [dbu $keepout_bottom] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# macro rows
# Lane k has its position macro west and its trim macro east, in row Lk.
# Rows L0 and L2 are mirrored so that their pins face north, L1 and L3 face
# south, and L1 sits back to back with L2. At two lanes L1 ends below the
# keep-out, by a routing channel that the settings may give.
set position_master [$db findMaster [lindex $macro_names 0]]
set trim_master [$db findMaster [lindex $macro_names 1]]
set macro_height [microns [$position_master getHeight]]
set lanes [expr {[llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] / 2}]

# channels
# Nets between the bands can only cross a macro row beside it or between its
# two macros, since the macros block Metal2 to Metal4. A 60 um west channel
# alone overflowed at global route.
set west_channel 110.0
set macro_gap 100.0
if {$lanes == 4} {
  set band_height [snap [expr {($keepout_bottom - $core_bottom - 4 * $macro_height) / 2.0}] $row_height]
  set row_bottoms [list \
    $core_bottom \
    [expr {$core_bottom + $macro_height + $band_height}] \
    [expr {$core_bottom + 2 * $macro_height + $band_height}] \
    [expr {$keepout_bottom - $macro_height}]]
  set row_orients {MX R0 MX R0}
} elseif {$lanes == 2} {
  set row_bottoms [list $core_bottom [expr {$keepout_bottom - $keepout_channel - $macro_height}]]
  set row_orients {MX R0}
} else {
  error "no macro rows for $lanes lanes"
}
set macro_left [expr {$core_left + [snap $west_channel $site_width]}]

set position_width [microns [$position_master getWidth]]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {gen_lane\\?\[(\d)\\?\]\.u_lane\.u_(pos|trim)_ram\.u_macro} [$inst getName] -> lane kind]} {
    error "macro [$inst getName] is not a lane's position or trim memory"
  }
  set x $macro_left
  if {$kind eq "trim"} {
    set x [expr {$macro_left + ceil(($position_width + $macro_gap) / $site_width) * $site_width}]
  }
  $inst setOrient [lindex $row_orients $lane]
  $inst setLocation [dbu $x] [dbu [lindex $row_bottoms $lane]]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 2 * $lanes} { error "found $placed lane macros for $lanes lanes" }

# macro halos
# Rows stop two rows above and below a macro and eight sites beside it, so
# the pins stay reachable and the capture flops stay close.
cut_rows -halo_width_x [expr {8 * $site_width}] -halo_width_y [expr {2 * $row_height}]

# no rows in the keep-out
# Rows that reach into it end at its west edge, and rows inside it go.
lassign $keepout keepout_x keepout_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
  }
}

# A row whose top edge meets the keep-out and that lies wholly under it
# has its top rail in the keep-out's routing blockage, where no via stack
# reaches it, so the row goes.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs([$box yMax] - $keepout_y) <= 1 && [$box xMin] >= $keepout_x} { odb::dbRow_destroy $row }
}

# pins by side
proc ports {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}
set north [ports {clk hclk rst_n hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hrdata* hresp irq}]
set west [ports {imu_* mp_*}]
set east [ports {wt_*}]
set south [ports {test_mode scan_* mbist_*}]
if {[llength [concat $north $west $east $south]] != [llength [$block getBTerms]]} {
  error "a port has no side"
}
set trim_right [expr {$macro_left + ceil(($position_width + $macro_gap) / $site_width) * $site_width \
  + [microns [$trim_master getWidth]]}]

# AHB and clocks over the control port in the middle of the north band,
# inertial and monopulse beside the engine, the weight stream below the
# keep-out, test ports east of row L0
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" [expr {$core_left + 0.3 * $core_width}] [expr {$keepout_left - 20}]]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $keepout_bottom $core_top]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" $core_bottom [expr {$keepout_bottom - 20}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" [expr {$trim_right + 20}] $core_right]
place_pins -hor_layers Metal3 -ver_layers Metal2

# pins of a speed grade
if {[info exists ::env(GRADE_FLOORPLAN)]} { source $::env(GRADE_FLOORPLAN) }

write_db $build/floorplan.odb
write_def $build/floorplan.def
