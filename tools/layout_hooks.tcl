# clock tree with a skew bound
# The layout tool's tree builder spends skew on data paths unless its own
# -max_skew option bounds it. Another tool takes the other options alone.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# wire estimates from the extraction rules
# Given the rules, the layout tool's placement and global-route estimates
# follow its extraction. Another tool keeps the per-layer values of the
# set-up.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# crowding factors of a layer's wire estimate
# The layout tool prices a wire between a lone and a crowded factor of the
# layer's value. Used only by the RC study of the global-route estimate.
proc set_layer_crowding {layer lone crowded} {
  set_layer_rc -layer $layer -crowding [list $lone $crowded]
}
