# views as sign-off reads them
# The flow platform's copies of the kit's LEF and Liberty come first, and the
# kit's own files serve the macros that the platform lacks.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $kit_root/libs.ref/sg13g2_sram

proc view {folder file} {
  global platform kit_sram
  if {[file exists $platform/$folder/$file]} { return $platform/$folder/$file }
  if {[file exists $kit_sram/$folder/$file]} { return $kit_sram/$folder/$file }
  error "neither the platform nor the kit has $folder/$file"
}

set tech_lef [view lef sg13g2_tech.lef]
set cell_lef [view lef sg13g2_stdcell.lef]
# the derivative names its own macros
set macro_names {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(MACRO_NAMES)]} { set macro_names $::env(MACRO_NAMES) }
set macro_lefs [lmap name $macro_names { view lef $name.lef }]

set corner_cells {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set corner_macros {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc corner_libs {corner} {
  global macro_names corner_cells corner_macros
  set libs [list [view lib [dict get $corner_cells $corner].lib]]
  foreach name $macro_names {
    lappend libs [view lib ${name}_[dict get $corner_macros $corner].lib]
  }
  return $libs
}

set build $::env(BUILD_DIR)

# constraints of the block or of a speed grade
set sdc_name [expr {[info exists ::env(SDC_NAME)] ? $::env(SDC_NAME) : "bsu"}]
set func_sdc constraints/${sdc_name}_func.sdc
set thread_count $::env(FLOW_THREADS)

# spare cells
# Every input of a spare cell but a flop's clock is driven by a tie-low cell,
# and a flop with its scan enable so tied is a spare.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach source [$net getITerms] {
    if {[$source isOutputSignal]} { return [expr {[[[$source getInst] getMaster] getName] eq "sg13g2_tielo"}] }
  }
  return 0
}

# both corners' views
proc read_corner_views {} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# a database with its clock trees, in the functional mode
proc read_timed_database {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
}
