# global-route margin of the 150 MHz grade
# The release margin of 0.80 ns came from the twenty worst paths forced onto
# the extracted layout, which the estimate had picked because it overstated
# their loads. Taken end by end on the release layout, every end that missed
# a target once extracted was caught at global route by a margin of
# 0.685 ns, so the grade repairs global routes to 0.70 ns.
set setup_margin_of(global_route) 0.70
