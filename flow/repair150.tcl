# clock gating ends, sized first
# Setup repair does not take the enable of a clock gate as a path end, so
# the cells on the worst path into each gate under the margin are sized up
# one at a time, and a size stays only where that gate's slack improves and
# the design's worst slack does not fall.
proc gating_slack {pin} {
  set slack [get_property $pin slack_max]
  expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}
proc stronger_cell {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master_name -> base drive]} { return "" }
  foreach next {2 4 8} {
    if {$next <= $drive} continue
    set name ${base}_$next
    if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $::dont_use && $name ni $::repair_dont_use} { return $name }
  }
  return ""
}
set gating_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set gating_sized 0
set gating_tried 0
foreach pass {1 2 3} {
  set changed 0
  foreach pin $gating_pins {
    set before [gating_slack $pin]
    if {$before >= $setup_margin} continue
    set path [find_timing_paths -to $pin -path_delay max]
    foreach point [get_property $path points] {
      set stage_pin [get_property $point pin]
      if {[get_property $stage_pin direction] ne "output"} continue
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $stage_pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm [get_property $stage_pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set master_name [[$inst getMaster] getName]
      set stronger [stronger_cell $master_name]
      if {$stronger eq ""} continue
      set worst [sta::worst_slack_cmd max]
      replace_cell [$inst getName] $stronger
      incr gating_tried
      set after [gating_slack $pin]
      if {$after > $before + 0.001 && [sta::worst_slack_cmd max] >= min($worst, $setup_margin) - 0.001} {
        set before $after
        incr gating_sized
        incr changed
      } else {
        replace_cell [$inst getName] $master_name
      }
    }
  }
  if {!$changed} break
}
puts "gating ends: $gating_sized of $gating_tried sizes kept"

# sizing ahead of buffering
# Every end is first repaired by sizing alone, so that weak drivers on the
# register file's read paths are strengthened before buffers split their
# loads.
repair_timing -setup -sequence size -setup_margin $setup_margin
