# core reset distribution
# The synchronized core reset reaches most registers of the core. Slew
# repair alone strung its buffers into a chain of 33 across the die, so the
# synthesis buffers come out, the synchronizer goes to the centre of its
# loads and the net gets a tree by place, eight loads at most on each net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# test-mode select behind a reset register
proc reset_select {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "reset tree: no net $name" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "reset tree: the test-mode select of $name was not found"
}

# loads behind the synthesis buffers
# An unmatched name would make the command strip every buffer of the
# design, so the count is checked.
proc buffer_count {} {
  llength [lmap inst [[ord::get_db_block] getInsts] { expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? 1 : [continue]} }]
}
proc reset_loads {root} {
  set buffers {}
  set loads {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set before [buffer_count]
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  if {$before - [buffer_count] != [llength $buffers]} { error "reset tree: buffers other than the reset's were removed" }
  puts "reset tree: [llength $loads] loads, [llength $buffers] synthesis buffers taken out"
  return $loads
}

set select [reset_select u_core_reset.reset_stage2]
set loads [reset_loads [[$select findITerm X] getNet]]

# synchronizer at the centre of its loads
set sum_x 0.0
set sum_y 0.0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $loads])}]
set centre_y [expr {round($sum_y / [llength $loads])}]
foreach name {u_core_reset.reset_stage1$_DFF_PN0_ u_core_reset.reset_stage2$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "reset tree: no register $name" }
  $inst setLocation $centre_x $centre_y
}
$select setLocation $centre_x $centre_y
puts [format "reset tree: synchronizer moved to %.1f %.1f um" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# groups of eight by halving the longer side
proc split_groups {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {$size * (([llength $sorted] + 2 * $size - 1) / (2 * $size))}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

# buffer levels from the leaves up
# The tree is held as built. Setup and electrical repair would otherwise
# resize its buffers down and buffer its nets again, which strung up to
# fifteen buffers between the synchronizer and a register.
proc build_reset_tree {loads prefix} {
  set dbu $::dbu
  set points [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  set level 0
  set inserted 0
  set tree {}
  while {[llength $points] > 1} {
    set cell [expr {$level ? ([llength $points] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_16") : "sg13g2_buf_4"}]
    set next {}
    foreach group [split_groups $points 8] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap point $group { lindex $point 2 }]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${prefix}_buffer_$inserted -net_name ${prefix}_$inserted]
      lappend next [list $x $y "[get_full_name $buffer]/A"]
      lappend tree $buffer
      incr inserted
    }
    set points $next
    incr level
  }
  puts "reset tree: $inserted buffers in $level levels, [llength $points] on the root net"
  set_dont_touch $tree
  foreach buffer $tree { set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]] }
}
build_reset_tree $loads core_reset
