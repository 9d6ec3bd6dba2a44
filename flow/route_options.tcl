# ==========================================================================
# route_options.tcl : router options of every stage that routes
# ==========================================================================
# A cell's V0 cuts lie under its M1 pin arms, and the rule V0.M1.AUX.3
# wants the M1 over each cut exactly as wide as the cut. An access via set
# beside an arm, with an M1 patch back to it, widens the arm over the cut:
# every such marker so far (AOI21xp5 in the Chase, OAI22x1 at the top,
# runs/016) sat under a via one track off the arm. Access vias on M1 are
# kept inside the pin wherever they fit.
set via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
set route_args [concat {-or_seed 1} $via_in_pin]
