source flow/kit.tcl

read_corner_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# a Metal5 stub on bit 0 of the written word, which the clamp takes as input
set net [$block findNet {u_table_port.request_wdata[0]}]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "bit 0 of the written word has no wires" }
set box [[lindex [$net getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "Metal5 stub on [$net getName] at $x $y"
write_db $::env(CASE_OUT)/upper_wire.odb
