source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# one standard cell in five removed
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [incr index] % 5} continue
  odb::dbInst_destroy $inst
}
write_db $::env(CASE_OUT)/sparse.odb
