# pins of the two-lane derivative in release 1.0's order
# The chip wires the derivative as it wires release 1.1, whose pins are
# those of release 1.0. The pin placer has put every pin on its side of the
# smaller outline, and its slots on each side are handed out again in the
# order that the release floorplan's DEF gives along that side.
set pin_source $::env(GRADE_PIN_SOURCE)
set channel [open $pin_source]
set text [read $channel]
close $channel
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> source_left source_bottom source_right source_top]} {
  error "no DIEAREA in $pin_source"
}
if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> pin_count pin_text]} { error "no PINS section in $pin_source" }

# release order along each side, west to east and south to north
set release_order [dict create north {} south {} west {} east {}]
foreach statement [split [string map {";\n" "\x01"} $pin_text] "\x01"] {
  if {![regexp {^\s*- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name x y]} {
    if {[string trim $statement] ne ""} { error "unread pin statement in $pin_source: $statement" }
    continue
  }
  set distances [list [expr {$source_top - $y}] north [expr {$y - $source_bottom}] south \
    [expr {$x - $source_left}] west [expr {$source_right - $x}] east]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  dict lappend release_order $side [list [expr {$side in {north south} ? $x : $y}] $name]
}

# slots of the pin placer on each side
set die [$block getDieArea]
set slots [dict create north {} south {} west {} east {}]
set moved 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { error "port [$bterm getName] has [llength $bpins] pins" }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[$shape yMax] == [$die yMax]} {
    dict lappend slots north [list $x [$bterm getName]]
  } elseif {[$shape yMin] == [$die yMin]} {
    dict lappend slots south [list $x [$bterm getName]]
  } elseif {[$shape xMin] == [$die xMin]} {
    dict lappend slots west [list $y [$bterm getName]]
  } elseif {[$shape xMax] == [$die xMax]} {
    dict lappend slots east [list $y [$bterm getName]]
  } else {
    error "port [$bterm getName] is on no side"
  }
}

# each side's names in release order onto its slots
dict for {side placed} $slots {
  set wanted [lmap entry [lsort -integer -index 0 [dict get $release_order $side]] { lindex $entry 1 }]
  set positions [lsort -integer -index 0 $placed]
  if {[lsort $wanted] ne [lsort [lmap entry $positions { lindex $entry 1 }]]} {
    error "the $side side holds other ports than in $pin_source"
  }
  set boxes {}
  foreach entry $positions {
    set bpin [lindex [[$block findBTerm [lindex $entry 1]] getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  foreach name $wanted box $boxes {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$box
    $bpin setPlacementStatus PLACED
    incr moved
  }
}
if {$moved != $pin_count || $moved != [llength [$block getBTerms]]} {
  error "ordered $moved pins of $pin_count in $pin_source for [llength [$block getBTerms]] ports"
}
puts "pins: $moved in the order of $pin_source"
