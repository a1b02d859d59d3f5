source flow/kit.tcl
source flow/session.tcl

set database [measure_input MEASURE_DB $build/final/bsu_final.odb]
set bound [measure_input SPARE_BOUND 150.0]
set report_path [measure_input MEASURE_REPORT $build/reports/spares.txt]
set block [read_layout spares $database]
set dbu [$block getDbUnitsPerMicron]

# clusters by name, with their mix and ties
set expected {sg13g2_a21o_2 sg13g2_buf_4 sg13g2_inv_2 sg13g2_inv_2 sg13g2_mux2_2 sg13g2_nand2_2 sg13g2_nand2_2
  sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo}
set clusters {}
set spare_area 0.0
set faults {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
  if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed" }
  set master [$inst getMaster]
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} { lappend faults "[$inst getName]/CLK is not on a clock net" }
    } elseif {[$iterm isInputSignal] && ![tied_low $iterm]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied low"
    }
    if {[$iterm isOutputSignal] && [$master getName] ne "sg13g2_tielo" && [$iterm getNet] ne "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives a net"
    }
  }
}
if {![dict size $clusters]} { error "spares: $database holds no spare cluster" }

set centres {}
dict for {cluster cells} $clusters {
  set mix [lsort [lmap cell $cells { lindex $cell 0 }]]
  if {$mix ne [lsort $expected]} { lappend faults "$cluster holds {$mix}" }
  set left [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 1 }]]
  set bottom [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 2 }]]
  set right [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 3 }]]
  set top [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 4 }]]
  lappend centres [list $cluster [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}] \
    [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
}

# nearest cluster of each register
set worst 0.0
set worst_register ""
set total 0.0
set registers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set nearest ""
  foreach centre $centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  set total [expr {$total + $nearest}]
  incr registers
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}
if {!$registers} { error "spares: $database holds no register" }

# spare share of the free core
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} { set free [expr {$free - double($width) * $height / $dbu / $dbu}] }
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
foreach centre $centres {
  puts $report [format "%s centre %.1f %.1f size %.1f x %.1f" {*}$centre]
}
foreach fault $faults { puts $report "FAULT $fault" }
close $report

set verdict [expr {$worst <= $bound && ![llength $faults] ? "pass" : "FAIL"}]
puts [format "spares: %d clusters, area %.0f um2 (%.2f%% of the free core), worst register distance %.1f um at %s, mean %.1f um, bound %.1f um, %d faults, %s" \
  [dict size $clusters] $spare_area [expr {100.0 * $spare_area / $free}] $worst $worst_register [expr {$total / $registers}] \
  $bound [llength $faults] $verdict]
if {[llength $faults]} { error "spares: [lindex $faults 0] ([llength $faults] faults, see $report_path)" }
if {$worst > $bound} { error [format "spares: %s is %.1f um from its nearest cluster, over the bound of %.1f um" $worst_register $worst $bound] }
