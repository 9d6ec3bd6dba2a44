# ==========================================================================
# route_options.tcl : router options of every stage that routes
# ==========================================================================
# A cell's V0 cuts lie under its M1 pin arms, and the rule V0.M1.AUX.3
# wants the M1 over each cut exactly as wide as the cut. An M1 wire laid
# across an arm, or an access via's pad set beside it, widens the arm over
# the cut; M1 wires also end beside the cells' M1 closer than the design
# manual's 25 nm from a tip to a side (M1.S.2), which the technology LEF
# does not give the router. Signals therefore route from M2 up (each
# level file's signal_layers), and access vias on M1 are kept inside the
# pin wherever they fit.
set via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
set route_args [concat {-or_seed 1} $via_in_pin]
