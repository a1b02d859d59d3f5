# clock trees evened out on routed wires
# The layout tool reroutes and extracts each round of changes to the trees,
# and keeps a round only where skew falls. Judged by slack as well, it kept
# rounds that resized leaf buffers for setup and left the register skew as
# it was (run d5), so the trees are tuned by skew alone.
proc even_clock_trees {max_skew rules} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds 3 -extract_args [list -ext_model_file $rules]
}
