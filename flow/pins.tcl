# ==========================================================================
# pins.tcl : port placement by edge
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage macros
level_settings pins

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

# Where a level keeps its west pins off the macro row, the row's south
# edge less its halo bounds them.
set exclude {}
if {$pins_below_macros} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set lowest [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    }
  }
  set from [expr {double($lowest) / $dbu - $macro_halo}]
  set to   [expr {double([[$block getDieArea] yMax]) / $dbu}]
  lappend exclude -exclude left:$from-$to
  puts [format "pins: west edge above %.3f um kept free" $from]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks {*}$exclude

save_stage pins
