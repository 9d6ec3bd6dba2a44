# ==========================================================================
# ebro_fec.tcl : top level settings and stack
# ==========================================================================
# Each section is headed by the stages that read it (common.tcl,
# level_settings); the checks read every section.

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
settings {floorplan macros pdn} {
  set level_kind          top
}
settings {floorplan macros} {
  set aspect_ratio        1.6
  set keepout_size        30.0
  set north_strip         32.4
  set spine_height        12.96
  set south_strip         10.8
  set channel             4.32
  set west_share          0.6
  set core_margin         1.08
}

# --------------------------------------------------------------------------
# Stack, north to south
# --------------------------------------------------------------------------
# Lanes 2 and 3 are the lane abstract mirrored about x, so that the one pin
# plan puts the spine edge of every lane toward the spine.
settings {floorplan macros} {
  set stack {
    u_chase  R0
    u_lane0  R0
    u_lane1  R0
    spine    {}
    u_lane2  MX
    u_lane3  MX
  }

  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set stack_height [expr {$north_strip + $south_strip}]
  set partition_span 0.0
  foreach {name orientation} $stack {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set stack_height [expr {$stack_height + $spine_height}]
      continue
    }
    set master [$inst getMaster]
    set stack_height [expr {$stack_height + double([$master getHeight]) / $dbu + $channel}]
    set partition_span [expr {max($partition_span, double([$master getWidth]) / $dbu)}]
  }
  set die_height  [expr {ceil($stack_height / $row_height) * $row_height}]
  set die_width   [expr {round($die_height / $aspect_ratio / $site_width) * $site_width}]
  set side_room   [expr {$die_width - $partition_span}]
  set west_strip  [expr {round($side_room * $west_share / $site_width) * $site_width}]
  set east_strip  [expr {$side_room - $west_strip}]
  set keepout_west [expr {round($die_width / 3.0 / $site_width) * $site_width}]
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
settings {pdn} {
  set grid_options        {}
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
settings {pins} {
  set pin_edges {
    left    {soft_*}
    right   {dec_*}
    bottom  {ahb_* scan_* test_mode clk rst_n}
  }
  set pins_below_macros      0
  set pin_layers_horizontal  {M4 M6}
  set pin_layers_vertical    {M5 M7}
}

# --------------------------------------------------------------------------
# Routing and scan
# --------------------------------------------------------------------------
# Signals route from M2 up, M1 holding only access vias' pads inside the
# pins (flow/route_options.tcl).
settings {floorplan grt route repair eco} {
  set signal_layers       M2-M7
  set clock_layers        M4-M7
}
settings {place} {
  set scan_domains        {clk {40 41 42} ahb_hclk {43}}
  set place_density       0.55
}

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------
# Leaves filled to 28 sinks left the trunk with few, weak branches and put
# the registers 100 ps later, which the reset pins' one-period bound pays
# for (runs/035). Leaves of 15 sinks give the tree of release 1.2.
settings {cts} {
  set memory_leaf_clock   0
  set memory_clock_cell   ""
  set tree_leaf_sinks     15
}

# The top is timed against the partitions' views, and flat timing of the
# rebuilt layouts read the Chase's scan_out paths 21 ps worse than the
# top's own view (-7.5 ps, runs/017), so the routed repair keeps 20 ps.
settings {repair} {
  set setup_margin        20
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
