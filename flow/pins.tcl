# ==========================================================================
# pins.tcl : port placement by edge
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage macros
source [file dirname [info script]]/$::env(DESIGN_NAME).tcl

# --------------------------------------------------------------------------
# Edges
# --------------------------------------------------------------------------
foreach {edge patterns} $pin_edges {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  puts "pins: [llength $ports] on $edge"
  set_io_pin_constraint -pin_names $ports -region $edge:*
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage pins
