# ==========================================================================
# ebro_chase.tcl : Chase partition settings
# ==========================================================================
# Each section is headed by the stages that read it (common.tcl,
# level_settings); the checks read every section.

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
settings {floorplan macros pdn} {
  set level_kind          partition
}
settings {floorplan} {
  set target_utilization  0.52
  set frozen_rows         0
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# The eight banks stand upright in one row along the north edge, in pairs
# whose pin edges face each other across a channel of logic. Pairs stand
# back to back, one halo apart.
settings {macros} {
  set macro_orientation   {MY R0 MY R0 MY R0 MY R0}
  set pair_channel        20.520
  set pair_gap            [expr {2 * $macro_halo}]
  set macro_gap           [list $pair_channel $pair_gap $pair_channel $pair_gap \
                                $pair_channel $pair_gap $pair_channel]
}
settings {pdn} {
  set macro_grid_halo     0.3
  set macro_strap_pitch   5.4
  set macro_strap_spacing 0.072
  set macro_strap_offset  1.0
}

# --------------------------------------------------------------------------
# Power grid over the bank channels
# --------------------------------------------------------------------------
# The channels between facing banks hold the clock tree's upper levels and
# the banks' repair buffers, at up to 30 times the logic's mean power
# density. The core pattern left their rails up to 5.5 um past the last
# strap at each bank edge, and its last M6 pair 3.3 um below the core's
# north edge, where the whole-run drop peaked at 1.24% (runs/016). Every
# rail end is fed by a strap within half a pitch, and an M6 pair runs along
# the north edge, across the banks (doc/floorplan.rst, section 5).
settings {pdn} {
  set grid_options        {feed_rail_ends north_pair}
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The soft bus enters beside the logic below the banks, not beside the
# banks, where it could cross them only on M6 and crowded that layer at
# the west edge (132% of what detailed routing can fill). M2 gives the
# 778 pins room in the lower part of the edge.
settings {pins} {
  set pin_edges {
    left    {soft_*}
    bottom  {stall_* chase_* stat_* clk rst_n test_mode scan_*}
  }
  set pins_below_macros      1
  set pin_layers_horizontal  {M2 M4 M6}
  set pin_layers_vertical    {M5}
}

# --------------------------------------------------------------------------
# Routing and scan
# --------------------------------------------------------------------------
# Signals route from M2 up, M1 holding only access vias' pads inside the
# pins (flow/route_options.tcl).
settings {floorplan grt route repair eco} {
  set signal_layers       M2-M6
  set clock_layers        M4-M6
}
settings {place} {
  set scan_domains        {clk {0 1 2 3 4 5 6 7}}
  set place_density       0.62
}

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------
settings {cts} {
  set memory_leaf_clock   0
  set memory_clock_cell   ""
  set tree_leaf_sinks     ""
}

# The partitions' routed repair keeps no setup margin of its own.
settings {repair} {
  set setup_margin        0
}

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------
# V0 cuts under M1 patches for the eco stage to clear (flow/eco.tcl), four
# numbers (um) a box. The die-wide rule check of this layout
# (flow/layout_rules.py) finds no such cut.
settings {eco} {
  set eco_v0_boxes        {}
}
