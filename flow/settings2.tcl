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
