# spacing rule for long nets
# Nets that already hold a rule keep it, so the file can be sourced again
# after repair to reach the nets that buffering made.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set long_net_rule [$block findNonDefaultRule long_net]
if {$long_net_rule eq "NULL"} {
  set spacings {}
  set widths {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend spacings [$layer getName] [expr {[$layer getName] in $long_net_layers ? "*2" : "*1"}]
    lappend widths [$layer getName] *1
  }
  create_ndr -name long_net -spacing $spacings -width $widths
  set long_net_rule [$block findNonDefaultRule long_net]
}

# nets over the length
set ruled 0
set ruled_length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= $long_net_length} continue
  $net setNonDefaultRule $long_net_rule
  incr ruled
  set ruled_length [expr {$ruled_length + $span}]
}
puts [format "long nets: %d more nets over %g um take the rule long_net (%.0f um of half-perimeter)" \
  $ruled $long_net_length $ruled_length]
