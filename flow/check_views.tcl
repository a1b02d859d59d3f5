source flow/kit.tcl
set_thread_count $thread_count

set views $::env(CHECK_VIEWS_DIR)
set scratch $::env(CHECK_SCRATCH)
set corner $::env(CHECK_CORNER)
set typ_libs [concat [list [view lib sg13g2_stdcell_typ_1p20V_25C.lib]] \
  [lmap name $macro_names { view lib ${name}_typ_1p20V_25C.lib }]]
proc kit_libs {corner} {
  if {$corner eq "typ"} { return $::typ_libs }
  corner_libs $corner
}

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 4]
  if {![regexp {worst slack (?:max |min )?\s*(-?[0-9.]+)} $text -> slack]} { error "no $delay slack reported" }
  return $slack
}

# netlist, parasitics and constraints of one mode
# The block's own netlist is timed flat with the kit's cells, so the
# resolved SDC must find every pin it names and the SPEF every net.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [kit_libs $corner] { read_liberty $lib }
  read_verilog $views/bsu.v
  link_design bsu
  read_spef $views/bsu_$corner.spef

  # A driver whose net has no load has no wire and no parasitics, and is
  # counted apart, as is a spare cell's output without a net. Any other
  # unannotated driver fails the check.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> count names]} {
    error "no annotation count in the parasitics report: $annotation"
  }
  set unloaded 0
  foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
      error "$name drives a load but has no parasitics in bsu_$corner.spef"
    }
    incr unloaded
  }
  if {$unloaded != $count} { error "read $unloaded of $count unannotated drivers" }
  read_sdc $views/bsu_${mode}_resolved.sdc
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts "check views: bsu.v with bsu_$corner.spef in $mode mode, setup $setup ns, hold $hold ns, $unloaded drivers without load"
  if {$setup < 0 || $hold < 0} { error "the block misses timing from its own views" }
  exit
}

# abstract and timing view of one corner
read_lef $tech_lef
read_lef $views/bsu.lef
read_liberty $views/bsu_$corner.lib
read_verilog $scratch/views_top.v
link_design views_top

# abstract against the Liberty cell
# The instance links to the LEF master, so the Liberty pins are read from
# the library itself.
set master [[ord::get_db] findMaster bsu]
if {$master eq "NULL" || $master eq ""} { error "bsu.lef gives no master bsu" }
set lef_pins {}
set supply {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply [$term getName]
  } else {
    lappend lef_pins [list [$term getName] [string tolower [$term getIoType]]]
  }
}
if {[lsort $supply] ne {VDD VSS}} { error "bsu.lef gives the supply pins {$supply}" }
set lib_pins [lmap pin [get_lib_pins bsu_$corner/bsu/*] { list [get_name $pin] [get_property $pin direction] }]
set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
if {[llength $lef_only] || [llength $lib_only]} {
  error "bsu.lef and bsu_$corner.lib differ: LEF alone {$lef_only}, Liberty alone {$lib_only}"
}
set area [get_property [get_lib_cells bsu_$corner/bsu] area]
set outline [expr {[$master getWidth] * [$master getHeight] / 1e6}]
if {abs($area - $outline) > 1.0} { error "bsu_$corner.lib gives an area of $area um2, the LEF outline $outline um2" }

# paths through the block
# The chip's clocks are taken as propagated, so each arc starts at the
# block's clock pin and holds the block's own tree.
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set inputs [lmap port [all_inputs] { expr {[get_name $port] in {clk hclk} ? [continue] : $port} }]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set figures [list corner $corner]
foreach {delay name} {max late min early} {
  with_output_to_variable text [list report_checks -path_delay $delay -to [get_ports wt_valid] -digits 4]
  if {![regexp {u_block/clk} $text] || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no $delay path from clk through u_block to wt_valid:\n$text"
  }
  lappend figures ${name}_clock_to_output $arrival
}
with_output_to_variable text [list report_checks -path_delay min -from [get_ports wt_ready] -digits 4]
if {![regexp {u_block/wt_ready} $text] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
  error "no hold check from wt_ready into u_block:\n$text"
}
lappend figures wt_ready_hold [expr {-$slack}]

set channel [open $scratch/check_$corner.txt w]
puts $channel $figures
close $channel
puts "check views: bsu_$corner.lib and bsu.lef read, [llength $lef_pins] signal pins, $figures"
