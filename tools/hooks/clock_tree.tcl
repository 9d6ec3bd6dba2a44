# ==========================================================================
# clock_tree.tcl : tree build with skew and sink slew limits
# ==========================================================================

clock_tree_synthesis -max_skew $tree_max_skew -max_sink_slew $tree_max_sink_slew \
  -apply_ndr root_only
