# ==========================================================================
# levels.tcl : settings that every level shares
# ==========================================================================
# Loaded ahead of the level file (flow/DESIGN.tcl), in the same sections
# headed by the stages that read them (common.tcl, level_settings). A level
# file never sets these again: level_sections.py refuses a name that two
# sections set.

# --------------------------------------------------------------------------
# Partition outline (um), taps, macros and placement
# --------------------------------------------------------------------------
settings {floorplan} {
  set partition_width     226.800
  set partition_margin    1.08
}
settings {macros} {
  set tap_master          TAPCELL_ASAP7_75t_R
  set tap_distance        25
}
settings {macros pins} {
  set macro_halo          1.08
}
# The test controls are constant in every mode, so the port net check
# leaves them out, as sign-off does.
settings {place} {
  set scan_band           2.7
  set sync_first_stage    *.stage1*
  set constant_ports      {scan_en test_mode}
}

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------
settings {cts} {
  set tree_max_skew       25
}
settings {cts repair} {
  set tree_max_sink_slew  50
}
settings {cts grt repair} {
  set hold_margin         10
}
