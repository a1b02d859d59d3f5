# macro clock advance
# As in release 1.1, so that the macros' lead at the fast corner, which
# clears their input hold, stays where the chip's integration expects it.
set advance 0.40
set advance_slack 0.0

# clock tree leaves
# The tree builder drove 648 of its lowest cells with the fourfold buffer
# on release 1.1's function (run p0). Built with the twofold buffer at the
# sink clusters, the clock buffers took 5.66 mW against 6.52 mW at the
# clock tree stage, and the skew fell from 0.187 to 0.151 ns (trial t1).
set clock_tree_options [list -sink_clustering_buffer sg13g2_buf_2]

# sizing down after repair
# The level trades setup slack for power, so the ECO stage sizes down the
# cells that setup repair enlarged (flow/downsize.tcl).
set downsize 1
