# pins of the release
# The grade must fit the chip's floorplan of release 1.1, whose pins are
# those that the release floorplan placed. The pin placer would place them
# anew for another netlist, so every signal pin is copied from the release
# floorplan's DEF, layer, shape and all.
set pin_source $::env(GRADE_PIN_SOURCE)
set channel [open $pin_source]
set text [read $channel]
close $channel
if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> pin_count pin_text]} { error "no PINS section in $pin_source" }
set copied 0
foreach statement [split [string map {";\n" "\x01"} $pin_text] "\x01"] {
  if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
      $statement -> name layer_name x1 y1 x2 y2 x y orient]} {
    if {[string trim $statement] ne ""} { error "unread pin statement in $pin_source: $statement" }
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin $name of $pin_source is not a port of the grade" }
  if {$orient in {E W FE FW}} { lassign [list $y1 $x1 $y2 $x2] x1 y1 x2 y2 }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] \
    [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]
  $bpin setPlacementStatus PLACED
  incr copied
}
if {$copied != $pin_count || $copied != [llength [$block getBTerms]]} {
  error "copied $copied pins of $pin_count in $pin_source for [llength [$block getBTerms]] ports"
}
puts "pins: $copied copied from $pin_source"
