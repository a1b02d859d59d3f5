source flow/kit.tcl

set options [dict create --setup $build/setup --margins flow/margins.tcl --out $build/defaults]
if {[llength $argv] % 2} { error "usage: defaults.tcl ?--setup DIR? ?--margins FILE? ?--out DIR?" }
foreach {option value} $argv {
  if {![dict exists $options $option]} { error "unknown option $option" }
  dict set options $option $value
}
set setup [dict get $options --setup]
set margins_path [dict get $options --margins]
set out [dict get $options --out]

set failures {}
proc fail {message} { lappend ::failures $message }

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# cell lists of the set-up
set reader [interp create]
$reader eval [list source $setup/cells.tcl]
foreach name {dont_use synth_dont_use clock_buffers clock_root_buffer delay_cells fillers taps antenna_cells tie_high tie_low} {
  if {![$reader eval [list info exists $name]]} {
    fail "cells.tcl does not set $name"
    set $name {}
  } else {
    set $name [$reader eval [list set $name]]
  }
}
interp delete $reader

# cells of the kit, in every corner's Liberty and the cell LEF
set liberty_paths [list [lindex [corner_libs slow] 0] [view lib sg13g2_stdcell_typ_1p20V_25C.lib] [lindex [corner_libs fast] 0]]
set kit_cells {}
foreach path $liberty_paths {
  set names [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_file $path]]
  dict set kit_cells [file tail $path] [lmap {match name} $names { set name }]
}
set lef_classes {}
set macro ""
foreach line [split [read_file $cell_lef] "\n"] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    dict set lef_classes $macro ""
  } elseif {$macro ne "" && [regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
    dict set lef_classes $macro $class
    set macro ""
  }
}
dict set kit_cells [file tail $cell_lef] [dict keys $lef_classes]
dict for {source names} $kit_cells {
  if {![llength $names]} { fail "no cell was read from $source" }
}

set hold_cells [lmap name $delay_cells { expr {$name in $dont_use ? [continue] : $name} }]
if {![llength $hold_cells]} { fail "no delay cell is left for hold repair" }

set named [dict create \
  "don't-use" $dont_use "synthesis don't-use" $synth_dont_use \
  clock [lsort -unique [concat $clock_buffers [list $clock_root_buffer]]] hold $hold_cells fill $fillers \
  tap $taps antenna $antenna_cells tie [list $tie_high $tie_low]]
dict for {list names} $named {
  foreach name $names {
    dict for {source cells} $kit_cells {
      if {$name ni $cells} { fail "$list cell $name is not in $source" }
    }
  }
}

# the defaults only take cells away
set kit_excluded [lsearch -all -inline -not [split [string trim [read_file $kit_root/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells]] "\n"] ""]
foreach name $kit_excluded {
  if {$name ni $dont_use} { fail "the kit excludes $name, but the don't-use list lacks it" }
}
foreach name $dont_use {
  if {$name ni $synth_dont_use} { fail "don't-use cell $name is missing from the synthesis don't-use list" }
}
foreach list {clock fill tap antenna tie} {
  foreach name [dict get $named $list] {
    if {$name in $dont_use} { fail "$list cell $name is on the don't-use list" }
  }
}
if {$clock_root_buffer ni $clock_buffers} { fail "clock root buffer $clock_root_buffer is not one of the clock buffers" }

# tap cells
# IHP SG13G2 has no tap cell. An empty list is accepted only while the cell
# LEF has no cell of class CORE WELLTAP.
set kit_taps [dict keys [dict filter $lef_classes value {CORE WELLTAP}]]
foreach name $taps {
  if {$name ni $kit_taps} { fail "tap cell $name is not of class CORE WELLTAP in [file tail $cell_lef]" }
}
if {![llength $taps] && [llength $kit_taps]} { fail "the tap list is empty, but [file tail $cell_lef] has tap cells: $kit_taps" }

# per-layer RC of the set-up
set layer_rc {}
set via_rc {}
set line_number 0
foreach line [split [read_file $setup/rc.tcl] "\n"] {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
    if {[dict exists $layer_rc $layer]} { fail "rc.tcl gives $layer twice" }
    dict set layer_rc $layer [list $resistance $capacitance]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via resistance]} {
    if {[dict exists $via_rc $via]} { fail "rc.tcl gives $via twice" }
    dict set via_rc $via $resistance
  } elseif {![regexp {^set_wire_rc -(signal|clock) -resistance \S+ -capacitance \S+$} $line]} {
    fail "rc.tcl line $line_number is not understood: $line"
  }
}

# the same RC from the kit, derived as flow/setup.tcl derives it
set lef_layers {}
set layer ""
foreach line [split [read_file $tech_lef] "\n"] {
  set line [regsub {#.*} $line ""]
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    dict set lef_layers $layer {type "" width "" sheet "" resistance ""}
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
    dict set lef_layers $layer type $value
  } elseif {[regexp {^\s*WIDTH\s+(\S+)\s*;} $line -> value]} {
    dict set lef_layers $layer width $value
  } elseif {[regexp {^\s*RESISTANCE\s+RPERSQ\s+(\S+)\s*;} $line -> value]} {
    dict set lef_layers $layer sheet $value
  } elseif {[regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> value]} {
    dict set lef_layers $layer resistance $value
  }
}
set rules [split [read_file $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules] "\n"]
proc rule_capacitance {level} {
  set head [lsearch -exact $::rules "Metal $level OVER [expr {$level - 1}]"]
  if {$head < 0} { return "" }
  set rows {}
  foreach line [lrange $::rules [expr {$head + 2}] end] {
    if {[string match END* $line]} break
    lappend rows [string trim $line]
  }
  if {![llength $rows]} { return "" }
  expr {[lindex $rows 0 1] + [lindex $rows end 2]}
}
proc agrees {given derived} {
  expr {[string is double -strict $given] && abs($given - $derived) <= 1e-4 * abs($derived)}
}

set kit_layers {}
set kit_vias {}
dict for {name layer} $lef_layers {
  if {[dict get $layer type] eq "ROUTING" && [regexp {^Metal([1-5])$} $name -> level]} {
    lappend kit_layers $name
    set capacitance [rule_capacitance $level]
    if {$capacitance eq "" || ![string is double -strict [dict get $layer sheet]]} {
      fail "the kit gives no sheet resistance or capacitance table for $name"
      continue
    }
    set resistance [expr {[dict get $layer sheet] / [dict get $layer width] / 1000.0}]
    if {![dict exists $layer_rc $name]} { fail "rc.tcl has no $name"; continue }
    lassign [dict get $layer_rc $name] given_resistance given_capacitance
    if {![agrees $given_resistance $resistance]} { fail "$name resistance $given_resistance differs from the kit's [format %.4e $resistance]" }
    if {![agrees $given_capacitance $capacitance]} { fail "$name capacitance $given_capacitance differs from the kit's [format %.4e $capacitance]" }
  }
  if {[dict get $layer type] eq "CUT" && [regexp {^Via[1-4]$} $name]} {
    lappend kit_vias $name
    if {![string is double -strict [dict get $layer resistance]]} { fail "the kit gives no resistance for $name"; continue }
    set resistance [expr {[dict get $layer resistance] / 1000.0}]
    if {![dict exists $via_rc $name]} { fail "rc.tcl has no $name"; continue }
    if {![agrees [dict get $via_rc $name] $resistance]} { fail "$name resistance [dict get $via_rc $name] differs from the kit's [format %.4e $resistance]" }
  }
}
if {[llength $kit_layers] != 5 || [llength $kit_vias] != 4} { fail "[file tail $tech_lef] gave layers $kit_layers and vias $kit_vias" }
foreach name [dict keys $layer_rc] {
  if {$name ni $kit_layers} { fail "rc.tcl gives $name, which is not a routing layer of the kit" }
}
foreach name [dict keys $via_rc] {
  if {$name ni $kit_vias} { fail "rc.tcl gives $name, which is not a via of the kit" }
}

# routing tracks of the set-up against the kit's track file
set tracks {}
set line_number 0
foreach line [split [read_file $setup/tracks.tcl] "\n"] {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)$} $line -> layer x_offset x_pitch y_offset y_pitch]} {
    fail "tracks.tcl line $line_number is not understood: $line"
    continue
  }
  if {[dict exists $tracks $layer]} { fail "tracks.tcl gives $layer twice" }
  dict set tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
}
set kit_tracks {}
foreach line [split [string trim [read_file $kit_root/libs.tech/librelane/sg13g2_stdcell/tracks.info]] "\n"] {
  lassign $line layer axis offset pitch
  dict set kit_tracks $layer $axis [list $offset $pitch]
}
dict for {layer axes} $kit_tracks {
  if {![dict exists $tracks $layer]} { fail "tracks.tcl has no $layer"; continue }
  set given [dict get $tracks $layer]
  set expected [concat [dict get $axes X] [dict get $axes Y]]
  foreach field {x_offset x_pitch y_offset y_pitch} value $given kit_value $expected {
    if {![string is double -strict $value] || $value != $kit_value} { fail "$layer $field $value differs from the kit's $kit_value" }
  }
}
foreach layer [dict keys $tracks] {
  if {![dict exists $kit_tracks $layer]} { fail "tracks.tcl gives $layer, which the kit's track file lacks" }
}

# setup margins
# Margins are kept to 0 ns and above, since a negative one would let a stage
# close short of the sign-off slack.
set stages {synthesis placement clock_tree global_route}
set reader [interp create]
$reader eval [list source $margins_path]
set margin_of [$reader eval {array get setup_margin_of}]
foreach name {slew_margin cap_margin repair_dont_use} {
  set $name [expr {[$reader eval [list info exists $name]] ? [$reader eval [list set $name]] : ""}]
}
interp delete $reader
foreach name {slew_margin cap_margin} {
  set value [set $name]
  if {![string is double -strict $value] || $value < 0 || $value >= 100} { fail "$name $value is not a percentage from 0 to under 100" }
}
foreach name $repair_dont_use {
  dict for {source cells} $kit_cells {
    if {$name ni $cells} { fail "repair don't-use cell $name is not in $source" }
  }
}
foreach stage $stages {
  if {![dict exists $margin_of $stage]} { fail "[file tail $margins_path] has no margin for $stage"; continue }
  set margin [dict get $margin_of $stage]
  if {![string is double -strict $margin] || $margin < 0} { fail "$stage margin $margin is not 0 ns or more" }
}
foreach stage [dict keys $margin_of] {
  if {$stage ni $stages} { fail "[file tail $margins_path] has a margin for $stage, a stage the defaults do not know" }
}

if {[llength $failures]} {
  foreach message $failures { puts "defaults: $message" }
  puts "defaults: nothing written"
  exit 1
}

# files
file mkdir $out
set cells_source "cells.tcl of flow/setup.tcl, checked against [join [dict keys $kit_cells] {, }]"
proc write_defaults {name source lines} {
  set channel [open $::out/$name w]
  puts $channel "# generated by flow/defaults.tcl from $source"
  foreach line $lines { puts $channel $line }
  close $channel
}
write_defaults dont_use.cells $cells_source $dont_use
write_defaults synth_dont_use.cells $cells_source $synth_dont_use
write_defaults clock.cells $cells_source [concat [list "root $clock_root_buffer"] [lmap name $clock_buffers { list buffer $name }]]
write_defaults hold.cells $cells_source $hold_cells
write_defaults fill.cells $cells_source $fillers
if {[llength $taps]} {
  write_defaults tap.cells $cells_source $taps
} else {
  write_defaults tap.cells $cells_source [list "# none: [file tail $cell_lef] has no cell of class CORE WELLTAP"]
}
write_defaults antenna.cells $cells_source $antenna_cells
write_defaults tie.cells $cells_source [list "high $tie_high" "low $tie_low"]

# The set-up's kohm/um and pF/um are written as ohm/um and fF/um.
set rows [list "# wire resistance in ohm/um and capacitance in fF/um, via resistance in ohm per cut" \
  [format "%-8s %-5s %-10s %s" "# layer" kind resistance capacitance]]
foreach layer $kit_layers via [concat $kit_vias {{}}] {
  lassign [dict get $layer_rc $layer] resistance capacitance
  lappend rows [format "%-8s %-5s %-10.5g %.5g" $layer wire [expr {$resistance * 1000}] [expr {$capacitance * 1000}]]
  if {$via ne ""} {
    lappend rows [format "%-8s %-5s %-10.5g -" $via via [expr {[dict get $via_rc $via] * 1000}]]
  }
}
write_defaults rc.txt "rc.tcl of flow/setup.tcl, checked against [file tail $tech_lef] and IHP_rcx_patterns.rules" $rows

set rows [list "# offsets and pitches in um" [format "%-10s %-8s %-7s %-8s %s" "# layer" x_offset x_pitch y_offset y_pitch]]
dict for {layer values} $tracks {
  lappend rows [format "%-10s %-8s %-7s %-8s %s" $layer {*}$values]
}
write_defaults tracks.txt "tracks.tcl of flow/setup.tcl, checked against tracks.info" $rows

set rows [list [format "%-14s %s" "# stage" setup_margin_ns]]
foreach stage $stages {
  lappend rows [format "%-14s %.2f" $stage [dict get $margin_of $stage]]
}
lappend rows "# electrical repair from placement on: percent of each limit kept in hand, and cells kept out"
lappend rows [format "%-14s %s" slew_margin $slew_margin] [format "%-14s %s" cap_margin $cap_margin]
lappend rows [format "%-14s %s" repair_dont_use $repair_dont_use]
write_defaults margins.txt $margins_path $rows

puts "defaults: [llength [glob $out/*]] files in $out, every cell in the kit, RC and tracks as the kit gives them"
