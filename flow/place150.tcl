source flow/spares.tcl

# macro clocks ahead of the registers
# The clock tree stage brings each macro's clock pins about 0.40 ns ahead of
# its registers. With ideal clocks the read paths would otherwise miss the
# placement margin by that much at 6.667 ns, and repair would spend area on
# them that the tree gives back.
set_clock_latency -0.40 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*_CLK"]
