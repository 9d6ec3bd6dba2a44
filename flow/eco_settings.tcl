# ==========================================================================
# eco_settings.tcl : credit ECO settings of the lane
# ==========================================================================

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------
set eco_density           0.75

# --------------------------------------------------------------------------
# Repair (ps)
# --------------------------------------------------------------------------
set eco_hold_margin       10
set eco_setup_margin      0
set eco_tree_sink_slew    50

# Setup repair before routing keeps the logic of the cones as it is. With
# cones rebuilt (913 of them) it had added 1,861 cells to the busiest area
# right of the register files, and global routes then read -285 ps with 34%
# of the lane over capacity; without, -220 ps and 32%.
# Repair moves no cells for shorter wires. Start cells still shift where it
# sizes them, 10,813 of them and 1,972 by 1 um or more (run 028).
set eco_repair_args       {-skip_pin_swap -skip_cell_moves}

# --------------------------------------------------------------------------
# Placement and clocks of the new cells
# --------------------------------------------------------------------------
# At a density of 0.8 with routes aimed at full capacity, detailed routing
# left 3,493 violations right of the register files (x 132 to 170 um), and
# global routes put 32% of the lane over 115% of what detailed routing can
# fill. At 0.75 with routes aimed at 90% no area is over. Padding the new
# cells pushed them into the channel beside the register files instead.
set eco_place_args        {-timing_driven -routability_driven -routability_target_rc_metric 0.9}
set eco_gate_buffer       BUFx16f_ASAP7_75t_R

# An ICGx1 took 178 ps to drive its entry's buffers, so the new entries'
# clocks came about 90 ps after the other flops' and their paths missed by
# that much.
set eco_gate_cell         ICGx3_ASAP7_75t_R

# Each buffer behind a new clock gate takes the entry's flops within this
# span (um). With one BUFx8 for a whole entry, spread over up to 90 um,
# 23 flops missed the clock slew limit at TT.
set eco_gate_span         60

# Old logic cells that may move with the new ones (none: the release's
# placement is kept)
set eco_movable           {}

# --------------------------------------------------------------------------
# Ports held for the frozen top (eco_ports.tcl)
# --------------------------------------------------------------------------
# A port may come later than in release 1.0 by the top's setup slack
# through it, less this margin (ps). On the ECO top of run 029 the stage's
# own timing read 9 to 14 ps less slack on those pins than sign-off did.
set eco_port_margin       10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# touched: only the nets that the edits change are routed again; all: every
# signal net, around the kept clock wires
set eco_reroute           all
