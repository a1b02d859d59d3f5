source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# one branch of the clk tree slowed by a delay cell
set slowed 0
foreach inst [$block getInsts] {
  if {$slowed || ![string match clkbuf_leaf_* [$inst getName]]} continue
  set above [[$inst findITerm A] getNet]
  foreach iterm [$above getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match clkbuf_* [$driver getName]]} continue
    $driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set slowed 1
  }
}
write_db $::env(CASE_OUT)/skewed_clock_tree.odb

# five core registers taken off their leaf onto the clock port's net
set port_net [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 5} break
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[llength [[$clock getNet] getBTerms]]} continue
  $clock disconnect
  $clock connect $port_net
  incr moved
}
write_db $::env(CASE_OUT)/no_clock_tree.odb

# ten cells left unplaced
set unplaced 0
foreach inst [$block getInsts] {
  if {$unplaced == 10} break
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  $inst setPlacementStatus UNPLACED
  incr unplaced
}
write_db $::env(CASE_OUT)/unplaced.odb
