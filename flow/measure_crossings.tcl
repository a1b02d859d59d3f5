source flow/kit.tcl
source flow/session.tcl

set database [measure_input MEASURE_DB $build/route_global.odb]
set block [read_layout crossings $database]
set dbu [$block getDbUnitsPerMicron]

# row L1 and its openings
set row {}
foreach macro [$block getInsts] {
  if {![regexp {gen_lane\\?\[1\\?\]\.u_lane\.u_(pos|trim)_ram\.u_macro} [$macro getName] -> kind]} continue
  dict set row $kind [$macro getBBox]
}
if {[dict size $row] != 2} { error "crossings: row L1 has [dict size $row] macros in $database" }
set position [dict get $row pos]
set trim [dict get $row trim]
set middle [expr {([$position yMin] + [$position yMax]) / 2}]
set openings [list \
  "west channel" [[$block getCoreArea] xMin] [$position xMin] \
  "macro gap" [$position xMax] [$trim xMin] \
  "east of the row" [$trim xMax] [[$block getDieArea] xMax] \
  "over the macros" [$position xMin] [$trim xMax]]

# nets whose global-route guides cross the row's middle line
set crossings [dict create]
set guided 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr guided
  set seen {}
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box yMin] >= $middle || [$box yMax] <= $middle} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach {name left right} $openings {
      if {$centre >= $left && $centre < $right && $name ni $seen} {
        lappend seen $name
        dict lappend crossings $name [$net getName]
        break
      }
    }
  }
}
if {!$guided} { error "crossings: $database holds no global-route guides" }
set parts {}
foreach {name left right} $openings {
  set count [expr {[dict exists $crossings $name] ? [llength [dict get $crossings $name]] : 0}]
  lappend parts "$name $count"
}
puts "crossings: row L1, nets by opening: [join $parts {, }] ($guided nets routed, [file tail $database])"
