# cells that setup repair enlarged, sized back down
# Each cell whose drive grew since synthesis (the scan twin of a flop
# counted as the flop) is tried at each smaller size of its kind down to
# the synthesized one, smallest first, and keeps the first size at which
# every path through it still holds the setup margin. Clock gating checks
# are path ends here, unlike in setup repair. Clock cells, held cells and
# the spares are left alone, and electrical and hold repair follow.
proc cell_kind {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master_name -> kind drive]} { return {} }
  regsub {^sg13g2_s(dfrbp)} $kind {sg13g2_\1} base
  list $kind $base $drive
}

set synthesized {}
set channel [open $build/synth/bsu_synth.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} { dict set synthesized $name $master }
}
close $channel
if {![dict size $synthesized]} { error "downsize: no cells read from $build/synth/bsu_synth.v" }

proc worst_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set tried 0
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $synthesized $name] || [$inst isDoNotTouch]} continue
  set now [cell_kind [[$inst getMaster] getName]]
  set then [cell_kind [dict get $synthesized $name]]
  if {![llength $now] || ![llength $then]} continue
  lassign $now kind base drive
  lassign $then - synthesized_base synthesized_drive
  if {$base ne $synthesized_base || $drive <= $synthesized_drive} continue
  set original [[$inst getMaster] getName]
  incr tried
  foreach smaller {1 2 4 8} {
    if {$smaller < $synthesized_drive || $smaller >= $drive} continue
    set candidate ${kind}_$smaller
    if {[[ord::get_db] findMaster $candidate] eq "NULL" || $candidate in $dont_use || $candidate in $repair_dont_use} continue
    replace_cell $name $candidate
    if {[worst_through $inst] >= $setup_margin} {
      incr sized
      break
    }
    replace_cell $name $original
  }
}
puts "downsize: $sized of $tried enlarged cells sized down"
