source flow/spares.tcl
source $::env(FLOW_SETTINGS)

# macro clocks ahead of the registers
# The clock tree stage brings each macro's clock pins ahead of its
# registers by the advance, and placement sees the same with ideal clocks.
set_clock_latency -$advance [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]

# clock gates at their sinks
# A gate placed where global placement left it hangs a long branch under
# it, which toggles whenever the gate is open and runs deeper than the
# free branches. Each gate moves to the centre of its sinks, the gates
# that feed other gates after those, and a gate of more than 500 sinks is
# split by halving the longer side of its field down to 80 sinks, every
# group with a copy of the gate at its centre.
proc gate_sinks {gate} {
  set gated [[$gate findITerm GCLK] getNet]
  lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc feeds_gate {gate} {
  foreach iterm [gate_sinks $gate] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { return 1 }
  }
  return 0
}
proc centre {points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  list $x $y
}

set gates [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]
set order [concat [lmap gate $gates { expr {[feeds_gate $gate] ? [continue] : $gate} }] \
  [lmap gate $gates { expr {[feeds_gate $gate] ? $gate : [continue]} }]]
set moved 0
set clones 0
foreach gate $order {
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} continue
  set points [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
  if {[llength $sinks] <= 500} {
    $gate setLocation {*}[centre $points]
    incr moved
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [split_groups $points 80] {
    if {$index == 0} {
      $gate setLocation {*}[centre $group]
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation {*}[centre $group]
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
  incr moved
  puts "clock gate clones: [$gate getName] split into $index groups of [llength $sinks] sinks"
}
global_connect
puts "clock gates: $moved placed at their sinks, $clones copies added"
