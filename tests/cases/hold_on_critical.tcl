source flow/kit.tcl

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(CASE_DB)
set ::clock_tree_built 1
read_sdc constraints/bsu_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build/final/bsu_final_$corner.spef }
set block [ord::get_db_block]

# a buffer of the worst setup path made a delay cell
set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set swapped ""
foreach point [get_property $path points] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
  if {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set swapped [$inst getName]
    break
  }
}
if {$swapped eq ""} { error "no buffer on the worst setup path" }
puts "delay cell in place of $swapped"
write_db $::env(CASE_OUT)/hold_on_critical.odb
