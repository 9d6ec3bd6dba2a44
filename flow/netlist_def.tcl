# ==========================================================================
# netlist_def.tcl : unplaced DEF of a synthesized netlist
# ==========================================================================

source [file dirname [info script]]/common.tcl

# --------------------------------------------------------------------------
# Libraries and netlist
# --------------------------------------------------------------------------
read_libraries SS
read_verilog $::env(NETLIST_FILE)
link_design  $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Outline and DEF
# --------------------------------------------------------------------------
# The sign-off configuration reads its netlist from a DEF, so a synthesized
# netlist is given an outline alone, with no placement, to be checked by
# register before layout.
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t

write_def $::env(DEF_FILE)
