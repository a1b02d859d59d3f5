# macro clock advance
# The macros' lead at the fast corner clears their input hold and must stay
# at least release 1.1's 0.35 ns. Aimed at 0.40 ns as in release 1.1, it
# came out at 0.324 ns on the final layout of run p2 (0.344 ns in trial
# t4), because the gated branches now set the registers' mean arrival, so
# the aim is 0.45 ns.
set advance 0.45
set advance_slack 0.0

# clock tree skew limit
# At the limit of 0.15 ns the tree builder left no room for balancing
# (CTS-0911) and built a tree of 0.192 ns, which routing took to 0.400 ns
# on the final layout (run p2), over the bound of 0.35 ns. At 0.10 ns it
# built 0.154 ns and the final layout read 0.329 ns (trial t4), for 0.17 ns
# more insertion.
set max_skew 0.10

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
