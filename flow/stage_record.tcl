source flow/kit.tcl
source $build/setup/cells.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}

# stage timing with ideal clocks
# The synthesized netlist is timed without wires, once its high-fanout nets
# are buffered in this session alone. Placement is timed on wire estimates.
set stage $::env(STAGE)
switch $stage {
  synth {
    read_verilog $build/synth/bsu_synth.v
    link_design bsu
    read_sdc $::func_sdc
    set_dont_use $dont_use
    repair_design -pre_placement
  }
  place {
    read_db $build/placed.odb
    read_sdc $::func_sdc
    source $build/setup/rc.tcl
    estimate_from_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    estimate_parasitics -placement
  }
  default { error "no stage $stage" }
}
source flow/stage_timing.tcl
report_stage $stage
