# outline of the two-lane derivative
# A 1.5:1 core in whole sites and rows, sized so that the stitched netlist
# starts at 53% of the core less the macros and the keep-out.
set core_width 1632.96
set core_height 1088.64

# macro clock advance
# The 512-word macros read about 1.25 ns slower than the 256-word ones, and
# their read data goes straight into registers at the pin edge. Their clock
# pins therefore arrive 0.5 ns ahead of those registers.
set advance 0.50
# The root net has room for three macro buffers alone, so a macro may also
# take a tap up to 0.15 ns later than the advance asks.
set advance_slack 0.15

# routing channel under the keep-out
# With row L1 flush with the keep-out, the nets from the east strip to the
# north band ran on Metal5 alone in the corner between the keep-out and the
# macro's top supply stripe, and the router left shorts there (run d1). The
# row stands three rows lower, and its halo is then a channel on Metal2 to
# Metal5 along the keep-out's south edge.
set keepout_channel [expr {3 * 3.78}]
