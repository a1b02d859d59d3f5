proc is_register {inst} { string match sg13g2_sdfrbp* [[$inst getMaster] getName] }

# clock latency of a pin, midway between early and late rising arrival
proc clock_latency {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# registers of a macro
# These are the registers that drive a macro input through logic, and
# those that take its read data directly or behind a buffer.
proc driving_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} { return [list $inst] }
    if {[[$inst getMaster] isBlock]} { return {} }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend found {*}[driving_registers [$input getNet] [expr {$depth + 1}]] }
    }
  }
  return $found
}
proc taking_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 3} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[taking_registers [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}
proc macro_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
    if {[$iterm isInputSignal]} {
      lappend registers {*}[driving_registers [$iterm getNet] 0]
    } elseif {[$iterm isOutputSignal]} {
      lappend registers {*}[taking_registers [$iterm getNet] 0]
    }
  }
  lsort -unique $registers
}
proc registers_latency {registers corner} {
  mean [lmap inst $registers { clock_latency [get_pins [$inst getName]/CLK] clk $corner }]
}

# spread of the rising clock arrival over a clock's registers
proc register_skew {clock corner} {
  set times {}
  foreach pin [get_pins -quiet [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]] {
    if {[string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend times [clock_latency $pin $clock $corner]
    }
  }
  if {![llength $times]} { error "$clock reaches no register" }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
