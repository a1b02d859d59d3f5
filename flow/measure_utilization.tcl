source flow/kit.tcl
source flow/session.tcl

set database [measure_input MEASURE_DB $build/stitch.odb]
set block [read_layout utilization $database]
set dbu [$block getDbUnitsPerMicron]
proc area {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }

# overlap of a box with the core
set core [$block getCoreArea]
proc core_part {box} {
  set width [expr {min([$box xMax], [$::core xMax]) - max([$box xMin], [$::core xMin])}]
  set height [expr {min([$box yMax], [$::core yMax]) - max([$box yMin], [$::core yMin])}]
  expr {$width > 0 && $height > 0 ? double($width) * $height / $::dbu / $::dbu : 0.0}
}

set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [core_part [$inst getBBox]]}]
  } elseif {![$master isFiller]} {
    if {![$inst isPlaced]} { incr unplaced }
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
if {$unplaced} { error "utilization: $unplaced cells of $database are not placed" }

# keep-out, from the hard placement blockages
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout_area [expr {$keepout_area + [core_part [$blockage getBBox]]}] }
}
if {$keepout_area == 0.0} { error "utilization: $database has no keep-out blockage" }

set free [expr {[area $core] - $macro_area - $keepout_area}]
set utilization [expr {$cell_area / $free}]

# starting utilization on the frozen outline
# The outline was set in whole rows from 53%, so the figure may stand off
# it by the area of one row of the core.
set target 0.53
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tolerance [expr {[$core dx] / double($dbu) * $row_height / $free}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}]
puts [format "utilization: %.2f%% (cells %.0f um2 over %.0f um2 of core less macros and keep-out), target %.0f%% within %.2f%%, %s" \
  [expr {100.0 * $utilization}] $cell_area $free [expr {100.0 * $target}] [expr {100.0 * $tolerance}] $verdict]
if {$verdict ne "pass"} { error "utilization: [format %.2f%% [expr {100.0 * $utilization}]] is off the starting utilization of the outline" }
