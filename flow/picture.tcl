source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The area must be given, as an offscreen session has no window to size it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
if {[info exists ::env(PICTURE_AREA)]} { set area $::env(PICTURE_AREA) }
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach pattern $::env(PICTURE_HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
}
save_image -area $area -width $width $::env(PICTURE_PREFIX).png
if {[info exists ::env(PICTURE_AREA)]} { return }

# placement density
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width $width $::env(PICTURE_PREFIX)_density.png
