# ==========================================================================
# port_repair.tcl : timing repair on extracted wires, no clock rounds
# ==========================================================================

# The tree stays as routed; rounds that bring routing faults or lose a met
# check are taken back by the command itself.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args
