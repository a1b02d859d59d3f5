lassign $argv good out
set inputs {cells.tcl rc.tcl tracks.tcl margins.tcl}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set cases {}
proc bad_case {name message file edit} {
  global good out inputs cases
  file mkdir $out/$name
  foreach input $inputs {
    if {$input ne $file} { file copy $good/$input $out/$name/$input }
  }
  set text [read_file $good/$file]
  set edited [apply [list text $edit] $text]
  if {$edited eq $text} { error "case $name left $file unchanged" }
  write_file $out/$name/$file $edited
  lappend cases "$name $message"
}

# cell lists
bad_case missing_list "cells.tcl does not set fillers" cells.tcl {
  string cat $text "unset fillers\n"
}
bad_case unknown_cell "clock cell sg13g2_buf_32 is not in" cells.tcl {
  string cat $text "lappend clock_buffers sg13g2_buf_32\n"
}
bad_case kit_exclusion "the kit excludes sg13g2_sighold" cells.tcl {
  string cat $text "set dont_use \[lsearch -all -inline -not \$dont_use sg13g2_sighold\]\n"
}
bad_case synthesis_list "don't-use cell sg13g2_ebufn_2 is missing from the synthesis" cells.tcl {
  string cat $text "set synth_dont_use \[lsearch -all -inline -not \$synth_dont_use sg13g2_ebufn_2\]\n"
}
bad_case barred_clock "clock cell sg13g2_buf_16 is on the don't-use list" cells.tcl {
  string cat $text "lappend dont_use sg13g2_buf_16\n"
}
bad_case root_buffer "clock root buffer sg13g2_buf_1 is not one of the clock buffers" cells.tcl {
  string cat $text "set clock_root_buffer sg13g2_buf_1\n"
}
bad_case no_hold "no delay cell is left for hold repair" cells.tcl {
  string cat $text "lappend dont_use {*}\$delay_cells\n"
}
bad_case false_tap "tap cell sg13g2_fill_1 is not of class CORE WELLTAP" cells.tcl {
  string cat $text "set taps sg13g2_fill_1\n"
}

# RC and tracks
bad_case rc_value "Metal3 capacitance 1.0000e-04 differs from the kit's" rc.tcl {
  regsub -line {^(set_layer_rc -layer Metal3 .*-capacitance )\S+$} $text {\11.0000e-04}
}
bad_case rc_via "Via3 resistance 2.0000e-03 differs from the kit's 2.0000e-02" rc.tcl {
  regsub -line {^(set_layer_rc -via Via3 -resistance )\S+$} $text {\12.0000e-03}
}
bad_case rc_missing "rc.tcl has no Via2" rc.tcl {
  regsub -line {^set_layer_rc -via Via2 .*\n} $text ""
}
bad_case rc_extra "rc.tcl gives TopMetal1, which is not a routing layer of the kit" rc.tcl {
  string cat $text "set_layer_rc -layer TopMetal1 -resistance 1.0000e-05 -capacitance 1.0000e-04\n"
}
bad_case rc_unparsed "is not understood: set_layer_rc -layer Metal2 -resistance" rc.tcl {
  string cat $text "set_layer_rc -layer Metal2 -resistance 5.1500e-04\n"
}
bad_case rc_twice "rc.tcl gives Metal2 twice" rc.tcl {
  string cat $text "set_layer_rc -layer Metal2 -resistance 5.1500e-04 -capacitance 1.7583e-04\n"
}
bad_case tracks_pitch "Metal2 x_pitch 0.40 differs from the kit's 0.48" tracks.tcl {
  regsub -line {^(make_tracks Metal2 .*-x_pitch )\S+} $text {\10.40}
}
bad_case tracks_missing "tracks.tcl has no TopMetal2" tracks.tcl {
  regsub -line {^make_tracks TopMetal2 .*\n} $text ""
}
bad_case tracks_twice "tracks.tcl gives Metal4 twice" tracks.tcl {
  string cat $text "make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
}
bad_case tracks_unparsed "is not understood: make_tracks Metal3 -x_pitch 0.48" tracks.tcl {
  string cat $text "make_tracks Metal3 -x_pitch 0.48\n"
}
bad_case tracks_extra "tracks.tcl gives Metal6, which the kit's track file lacks" tracks.tcl {
  string cat $text "make_tracks Metal6 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
}

# margins
bad_case margin_negative "placement margin -0.10 is not 0 ns or more" margins.tcl {
  string cat $text "set setup_margin_of(placement) -0.10\n"
}
bad_case margin_missing "has no margin for global_route" margins.tcl {
  string cat $text "unset setup_margin_of(global_route)\n"
}
bad_case margin_unknown "a margin for detailed_route, a stage the defaults do not know" margins.tcl {
  string cat $text "set setup_margin_of(detailed_route) 0.02\n"
}
bad_case slew_margin "slew_margin 120 is not a percentage from 0 to under 100" margins.tcl {
  string cat $text "set slew_margin 120\n"
}
bad_case repair_cell "repair don't-use cell sg13g2_buf_3 is not in" margins.tcl {
  string cat $text "set repair_dont_use {sg13g2_buf_3}\n"
}

# platforms with one view edited
# Every other view of the platform is linked, so that the case differs from
# the real platform in the one file only.
proc bad_platform {name message view edit} {
  global good out inputs cases
  set real $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set platform $out/$name/flow_home/platforms/ihp-sg13g2
  foreach folder {lef lib} { file mkdir $platform/$folder }
  foreach input $inputs { file copy $good/$input $out/$name/$input }
  foreach path [glob $real/lef/* $real/lib/*] {
    set link $platform/[file tail [file dirname $path]]/[file tail $path]
    if {"[file tail [file dirname $path]]/[file tail $path]" ne $view} { file link -symbolic $link $path }
  }
  set text [read_file $real/$view]
  set edited [apply [list text $edit] $text]
  if {$edited eq $text} { error "case $name left $view unchanged" }
  write_file $platform/$view $edited
  lappend cases "$name $message"
}

bad_platform kit_tap "the tap list is empty, but sg13g2_stdcell.lef has tap cells: sg13g2_fill_1" lef/sg13g2_stdcell.lef {
  regsub {(MACRO sg13g2_fill_1\n\s*CLASS )CORE SPACER} $text {\1CORE WELLTAP}
}
bad_platform kit_liberty "no cell was read from sg13g2_stdcell_typ_1p20V_25C.lib" lib/sg13g2_stdcell_typ_1p20V_25C.lib {
  regsub -all -line {^(\s*)cell\s*\(} $text {\1cell_removed (}
}
bad_platform kit_sheet "the kit gives no sheet resistance or capacitance table for Metal4" lef/sg13g2_tech.lef {
  set layer ""
  join [lmap line [split $text "\n"] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {$layer eq "Metal4" && [string match "*RESISTANCE RPERSQ*" $line]} continue
    set line
  }] "\n"
}
bad_platform kit_layers "sg13g2_tech.lef gave layers Metal1 Metal2 Metal3 Metal4 and vias" lef/sg13g2_tech.lef {
  regsub -all -line {^(LAYER|END) Metal5$} $text {\1 Metal5_removed}
}

# set-up not built
file mkdir $out/no_setup
file copy $good/margins.tcl $out/no_setup/margins.tcl
lappend cases "no_setup couldn't read file"

write_file $out/cases.txt "[join $cases \n]\n"
