# ==========================================================================
# ebro_lane.tcl : lane partition settings
# ==========================================================================

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set level_kind          partition
set target_utilization  0.54

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# The two hard-bit files stand on their side along the north edge, so that
# the lane stays one SRAM high and its pins face the logic to the south.
set macro_orientation   {R90 R90}
set macro_gap           4.32
set macro_halo          1.08
set macro_grid_halo     0.3
set macro_strap_pitch   6.144
set macro_strap_spacing 0.264
set macro_strap_offset  0.084

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Lanes 2 and 3 are placed mirrored (MX), so their south edge faces the spine.
set pin_edges {
  left    {soft_*}
  right   {dec_*}
  bottom  {flip_* stall_* chase_* stat_* cfg_* clk rst_n lane_id* test_mode scan_*}
}
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}

# --------------------------------------------------------------------------
# Routing and scan
# --------------------------------------------------------------------------
set signal_layers       M1-M6
set clock_layers        M4-M6
set scan_chains         8
set place_density       0.62
set scan_domains        {clk {0 1 2 3 4 5 6 7}}
set scan_band           2.7
set sync_first_stage    *.stage1*
