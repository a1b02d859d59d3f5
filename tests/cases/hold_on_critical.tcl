source flow/kit.tcl

read_corner_views
read_timed_database $::env(CASE_DB)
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
