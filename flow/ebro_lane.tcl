# ==========================================================================
# ebro_lane.tcl : lane partition settings
# ==========================================================================
# Each section is headed by the stages that read it (common.tcl,
# level_settings); the checks read every section.

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
settings {floorplan macros pdn} {
  set level_kind          partition
}
# The outline was sized at 54% for release 1.0's netlist and is frozen
# with it. The flip credits' cells are placed inside the same rows.
settings {floorplan} {
  set target_utilization  0.54
  set frozen_rows         210
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# The two hard-bit files stand upright, back to back at the middle of the
# north edge, with their pins facing the logic on either side. Turned by 90
# degrees their pins fall between the routing tracks.
settings {macros} {
  set macro_orientation   {R0 MY}
  set macro_gap           2.16
}
settings {pdn} {
  set macro_grid_halo     0.3
  set macro_strap_pitch   5.4
  set macro_strap_spacing 0.072
  set macro_strap_offset  1.0
  set grid_options        {}
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Lanes 2 and 3 are placed mirrored (MX), so their south edge faces the spine.
# Mirrored about x, a lane's pins can meet the top's M4 tracks or its M6
# tracks, never both (their pitches of 48 and 64 nm leave no common
# offset), so its east and west pins are on M4 alone.
settings {pins} {
  set pin_edges {
    left    {soft_*}
    right   {dec_*}
    bottom  {flip_* stall_* chase_* stat_* cfg_* clk rst_n lane_id* test_mode scan_*}
  }
  set pins_below_macros      0
  set pin_layers_horizontal  {M4}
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
  set place_density       0.62
  set scan_domains        {clk {0 1 2 3 4 5 6 7}}
}

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------
settings {cts} {
  set memory_leaf_clock   1
  set memory_clock_cell   BUFx12f_ASAP7_75t_R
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
