source flow/kit.tcl
set_thread_count $thread_count

set views $::env(VIEWS_DIR)
set scratch $::env(VIEWS_SCRATCH)
file mkdir $views $scratch

# constraints of one mode, as the block was closed to them
# The port budgets stand against the clock pin nearest the mean arrival,
# which the sign-off SDC procedures find from the tree. The written copy names
# that pin, so the chip can read it without those procedures.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [corner_libs slow] { read_liberty $lib }
  read_db $build/final/bsu_final.odb
  read_spef $build/final/bsu_final_slow.spef
  set ::clock_tree_built 1
  read_sdc constraints/${::sdc_name}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/bsu_${mode}_resolved.sdc
  exit
}

# one corner a session
# With several corners loaded, a view can take the slow corner's
# clock-to-output and hide hold at the chip.
set corner $::env(VIEW_CORNER)
set libraries [dict create \
  slow [corner_libs slow] \
  fast [corner_libs fast] \
  typ [concat [list [view lib sg13g2_stdcell_typ_1p20V_25C.lib]] \
    [lmap name $macro_names { view lib ${name}_typ_1p20V_25C.lib }]]]
set parasitics [dict create slow bsu_final_slow.spef fast bsu_final_fast.spef typ bsu_final.spef]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [dict get $libraries $corner] { read_liberty $lib }
read_db $build/final/bsu_final.odb
read_spef $build/final/[dict get $parasitics $corner]

# constraints without the port drivers
# A driving cell stays on a port whatever set_drive says afterwards, and
# its delay would go into every arc of the model. The SDC is therefore
# copied without its set_driving_cell lines, with the project's own
# sourced files taken in.
proc without_drivers {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      lappend lines "# $line" [without_drivers $sourced]
      continue
    }
    lappend lines $line
  }
  close $channel
  join $lines "\n"
}
set timing_sdc $scratch/bsu_func_$corner.sdc
set channel [open $timing_sdc w]
puts $channel [without_drivers $func_sdc]
close $channel

set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]

# timing model
set model $scratch/bsu_$corner.lib
write_timing_model -library_name bsu_$corner $model

# area and leakage
# The model's own area adds up the cells inside, fill included. The chip
# places the outline, so the area is set to it. Leakage is not written at
# all and is taken from the power report of the same corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
  error "no leakage in the power report"
}

set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {leakage_power_unit\s*:\s*"?1([pnu]W)"?\s*;} $text -> unit]} {
  error "$model has no leakage unit"
}
set scale [dict get {pW 1e12 nW 1e9 uW 1e6} $unit]
set cell_line [format "    area : %.4f;\n    cell_leakage_power : %.4f;" $outline_area [expr {$leakage * $scale}]]
if {[regsub {(cell \("bsu"\) \{\s*\n)\s*area : [0-9.]+;} $text "\\1$cell_line" text] != 1} {
  error "$model has no area line in cell bsu"
}
set channel [open $views/bsu_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts [format "views: %s, area %.2f um2, leakage %.3f uW" $views/bsu_$corner.lib $outline_area [expr {$leakage * 1e6}]]

# abstract, once
# The written abstract keeps each layer's shapes. It is closed over by
# flow/lef_abstract.py.
if {$corner eq "slow"} {
  write_abstract_lef $scratch/bsu_written.lef
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the one placement blockage, found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  set channel [open $scratch/keepout.txt w]
  puts $channel [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  close $channel
}
