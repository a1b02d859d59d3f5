# slow-corner capacitance on global routes
# Sign-off takes the slow corner's capacitance 12% above the kit's nominal
# rules, but the estimate from the rules is nominal at both corners and reads
# setup-critical ends 0.21 to 0.28 ns better than extraction. The grade
# therefore estimates from a copy of the rules with both capacitance columns
# scaled by 1.12 and the resistance tables as they are.
set rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set channel [open $rules]
set lines [split [read $channel] "\n"]
close $channel
set scaled {}
set resistance_table 0
foreach line $lines {
  if {[string match "Metal *" $line]} { set resistance_table [string match "* RESOVER*" $line] }
  if {!$resistance_table && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> spacing coupling ground resistance]
      && [string is double $spacing] && [string is double $resistance]} {
    set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * 1.12}] [expr {$ground * 1.12}] $resistance]
  }
  lappend scaled $line
}
set slow_rules $build/setup/rules_slow.rules
set channel [open $slow_rules w]
puts -nonewline $channel [join $scaled "\n"]
close $channel
estimate_from_rules $slow_rules
