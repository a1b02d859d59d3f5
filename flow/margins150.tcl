# global-route margin of the 150 MHz grade
# With the slow-corner estimate of flow/estimate150.tcl, every end of the
# release layout that missed a target once extracted was caught at global
# route by a margin of 0.40 ns against sign-off's extraction and 0.45 ns
# against the flow's own. The other stages keep the release margins.
set setup_margin_of(global_route) 0.45
