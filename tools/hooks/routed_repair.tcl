# ==========================================================================
# routed_repair.tcl : clock and timing repair on extracted wires
# ==========================================================================

# The tree was sized on estimated wires, and routed leaves came out with
# slower edges, so it is evened out against the clock slew limit first.
repair_clock_tree -max_slew $tree_max_sink_slew -route_args $route_args
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args
