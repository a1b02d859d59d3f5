source flow/spares.tcl
source $::env(FLOW_SETTINGS)

# macro clocks ahead of the registers
# The clock tree stage brings each macro's clock pins ahead of its registers
# by the advance. With ideal clocks the 512-word read paths would otherwise
# miss the placement margin by that much, and repair would spend area on
# them that the tree gives back.
set_clock_latency -$advance [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]

# port reset distribution
# The registered copy of the core reset clears the port registers of the
# engine and the packer, at both ends of the die. Repair alone strung its
# buffers into a chain of twelve, so it gets a tree like the core reset.
set select [reset_select u_core_reset.edge_reset_n]
build_reset_tree [reset_loads [[$select findITerm X] getNet]] port_reset

set select_net [[$select findITerm X] getNet]

# port reset root
# Repair buffered the long net from the test-mode select to the top of the
# tree six times over, nine cells deep in all (run d3). The edge register
# and its select move to the top buffer, and the net is held as the rest
# of the tree.
set top_buffer {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} { lappend top_buffer [$iterm getInst] }
}
if {[llength $top_buffer] != 1} { error "reset tree: the port reset select drives [llength $top_buffer] cells" }
lassign [[lindex $top_buffer 0] getLocation] root_x root_y
set edge_register [$block findInst {u_core_reset.edge_reset_n$_DFF_P_}]
if {$edge_register eq "NULL"} { error "reset tree: no edge reset register" }
foreach inst [list $select $edge_register] { $inst setLocation $root_x $root_y }
set_dont_touch [get_nets [$select_net getName]]
puts [format "reset tree: port reset select at %.1f %.1f um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# clock gate clones
# A gate of the lane pipeline clocks about 600 registers across a 600 by
# 850 um field, and its branch ended four buffer levels below the free ones,
# 0.3 to 0.4 ns after them (run d3). Each such gate is split by halving the
# longer side of its sinks' field down to 80 sinks, and every group gets a
# copy of the gate at its centre, on the same clock, enable and test enable.
# The engine's gate of 426 registers kept its branch within 0.07 ns, and
# split as well it left 0.18 ns of skew between the clones of the MAC's
# registers (run d7), so gates of up to 500 sinks stay whole.
set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] <= 500} continue
  set points [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
  set index 0
  foreach group [split_groups $points 80] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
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
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
  puts "clock gate clones: [$gate getName] split into $index groups of [llength $sinks] sinks"
}
global_connect
puts "clock gate clones: $clones added"
