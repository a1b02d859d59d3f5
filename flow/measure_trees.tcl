source flow/kit.tcl
source flow/session.tcl

set database [measure_input MEASURE_DB $build/final/bsu_final.odb]
set block [read_layout trees $database]

# cells passed from a net to the loads below, with the pin that leads on
proc stage_output {inst iterm} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
    return [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
  }
  if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} { return [[$inst findITerm GCLK] getNet] }
  return NULL
}

# depth of every load below a net, in cells passed
proc load_depths {root pin_names} {
  set depths {}
  set queue [list [list $root 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set next [stage_output $inst $iterm]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$depth + 1}]]
      } elseif {[[$iterm getMTerm] getName] in $pin_names} {
        lappend depths $depth
      }
    }
  }
  return $depths
}
proc spread {depths} {
  if {![llength $depths]} { return "no loads" }
  set counts {}
  foreach depth $depths { dict incr counts $depth }
  set parts [lmap depth [lsort -integer [dict keys $counts]] { format "%d:%d" $depth [dict get $counts $depth] }]
  format "%d loads, %d to %d cells deep (depth:loads %s)" [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [join $parts " "]
}

# clock trees from the ports to the register clock pins
foreach clock {clk hclk} {
  set depths [load_depths [[$block findBTerm $clock] getNet] {CLK}]
  if {![llength $depths]} { error "trees: $clock reaches no register" }
  puts "clock tree: $clock [spread $depths]"
}

# resets from their test-mode selects
foreach {name register} {core u_core_reset.reset_stage2 port u_core_reset.edge_reset_n} {
  set net [$block findNet $register]
  if {$net eq "NULL"} { error "trees: no net $register" }
  # repair may have put buffers between the register and its select
  set root NULL
  set queue [list $net]
  while {[llength $queue] && $root eq "NULL"} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
        set root [[[$iterm getInst] findITerm X] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {$root eq "NULL"} { error "trees: no test-mode select behind $register" }
  puts "reset tree: $name [spread [load_depths $root {RESET_B}]]"
}
