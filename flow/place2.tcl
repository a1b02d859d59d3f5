source flow/spares.tcl
source $::env(FLOW_SETTINGS)

# macro clocks ahead of the registers
# The clock tree stage brings each macro's clock pins ahead of its registers
# by the advance. With ideal clocks the 512-word read paths would otherwise
# miss the placement margin by that much, and repair would spend area on
# them that the tree gives back.
set_clock_latency -$advance [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]

# port reset distribution
# The registered copy of the core reset clears the port registers of the
# engine and the packer, at both ends of the die. Repair alone strung its
# buffers into a chain of twelve, so it gets a tree like the core reset.
set select [reset_select u_core_reset.edge_reset_n]
build_reset_tree [reset_loads [[$select findITerm X] getNet]] port_reset
