source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

read_corner_views
read_timed_database $::env(COMPARE_DB)
source $build/setup/rc.tcl

set out $::env(COMPARE_OUT)
set launch {u_attitude.u_sequencer.issue_b\[2\]$_DFF_PP0_}
set capture {u_attitude.u_mac.operand_b\[8\]$_DFF_P_}
if {[info exists ::env(COMPARE_LAUNCH)]} { set launch $::env(COMPARE_LAUNCH) }
if {[info exists ::env(COMPARE_CAPTURE)]} { set capture $::env(COMPARE_CAPTURE) }

# parasitics
# COMPARE_PARASITICS is either the root of a stored pair of corner files
# (ROOT_slow.spef, ROOT_fast.spef) or a fresh global-route estimate, with
# the extraction rules (rules) or with the per-layer values alone (layers).
set parasitics $::env(COMPARE_PARASITICS)
if {$parasitics in {rules layers}} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  # With COMPARE_DROP_WIRES set, the detailed wires are taken off in this
  # session only, so that every net is estimated from its guides.
  if {[info exists ::env(COMPARE_DROP_WIRES)]} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  if {$parasitics eq "rules"} {
    estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  }
  estimate_parasitics -global_routing -spef_file $out.spef
} else {
  foreach corner {slow fast} { read_spef -corner $corner ${parasitics}_$corner.spef }
}
report_parasitic_annotation -report_unannotated > $out.annotation.txt

# worst slack of the design
source flow/stage_timing.tcl
lassign [corner_slack max slow] setup_wns setup_tns
lassign [corner_slack min fast] hold_wns hold_tns
set channel [open $out.wns.txt w]
puts $channel [format "setup_wns_ns %.4f setup_tns_ns %.3f hold_wns_ns %.4f hold_tns_ns %.3f" $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel
report_checks -path_delay max -scenes slow -path_group clk -format end -group_path_count 5 -digits 4 >> $out.wns.txt

# worst path of the ECO's global route
report_checks -path_delay max -scenes slow -from [get_pins $launch/CLK] -to [get_pins $capture/D] \
  -format full_clock_expanded -fields {input_pin net slew capacitance fanout} -digits 4 > $out.path.txt
report_clock_latency -clocks clk -scenes slow -digits 4 >> $out.path.txt

# timer's view of a pin and a net
proc late_arrival {pin} {
  with_output_to_variable report [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return $late
}
proc late_slew {pin} {
  get_property [get_pins $pin] slew_max_rise
}
proc net_loads {net} {
  with_output_to_variable report [list report_net -scene slow -digits 5 $net]
  set values {}
  foreach {label key} {{Pin capacitance} pin {Wire capacitance} wire {Total capacitance} total} {
    if {![regexp "$label: (\[-0-9.e]+)" $report -> value]} {
      error "report_net gives no [string tolower $label] for $net"
    }
    dict set values $key $value
  }
  return $values
}
proc wire_state {net} {
  set wire [expr {[$net getWire] ne "NULL"}]
  list $wire [llength [$net getGuides]]
}

# stages of the launch clock, from the register back to the clock port
set block [ord::get_db_block]
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_input {inst} {
  foreach name {A CLK A0 A1} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}
set stages {}
set sink [[$block findInst $launch] findITerm CLK]
while {1} {
  set net [$sink getNet]
  set source [driver_iterm $net]
  set sink_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  if {$source eq "NULL"} {
    set stages [linsert $stages 0 [list PORT [[lindex [$net getBTerms] 0] getName] "" $net $sink_pin]]
    break
  }
  set inst [$source getInst]
  set input [clock_input $inst]
  set stages [linsert $stages 0 [list [[$inst getMaster] getName] "[$inst getName]/[[$input getMTerm] getName]" \
    "[$inst getName]/[[$source getMTerm] getName]" $net $sink_pin]]
  set sink $input
  if {[llength $stages] > 40} { error "clock path from $launch does not reach a port" }
}

set channel [open $out.stages.tsv w]
puts $channel [join {level master input output net next arrival_in slew_in arrival_out slew_out arrival_next fanout pin_cap wire_cap total_cap has_wire guides} "\t"]
set level 0
foreach stage $stages {
  lassign $stage master input output net next
  if {$master eq "PORT"} {
    set arrival_in ""
    set slew_in ""
    set arrival_out [late_arrival [get_ports $input]]
    set slew_out [get_property [get_ports $input] slew_max_rise]
  } else {
    set arrival_in [late_arrival $input]
    set slew_in [late_slew $input]
    set arrival_out [late_arrival $output]
    set slew_out [late_slew $output]
  }
  set loads [net_loads [$net getName]]
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts $channel [join [list $level $master $input $output [$net getName] $next $arrival_in $slew_in $arrival_out $slew_out \
    [late_arrival $next] $fanout [dict get $loads pin] [dict get $loads wire] [dict get $loads total] {*}[wire_state $net]] "\t"]
  incr level
}
close $channel

# every clock net
# Nets are taken by their signal type, which the tree builder sets, and by
# the clock pins of their loads, so that nets the ECO added count as well.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {$clocked} break
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} { lappend clock_nets $net }
}
set channel [open $out.clock_nets.tsv w]
puts $channel [join {net driver fanout pin_cap wire_cap total_cap has_wire guides} "\t"]
foreach net $clock_nets {
  set source [driver_iterm $net]
  set driver [expr {$source eq "NULL" ? "PORT" : [[[$source getInst] getMaster] getName]}]
  set loads [net_loads [$net getName]]
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts $channel [join [list [$net getName] $driver $fanout [dict get $loads pin] [dict get $loads wire] [dict get $loads total] {*}[wire_state $net]] "\t"]
}
close $channel
puts "compare: [llength $stages] stages, [llength $clock_nets] clock nets written to $out.*"
