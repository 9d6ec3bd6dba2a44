# ==========================================================================
# eco_route.tcl : ECO detailed routing, routed repair and fillers
# ==========================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_routed.tcl
eco_session eco_place

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
# Wires of the nets that the edits left alone are kept, and give way only
# where a new cell needs the room.
detailed_route -output_drc eco_route_drc.rpt {*}$route_args

# --------------------------------------------------------------------------
# Repair on extracted wires, fillers and supplies
# --------------------------------------------------------------------------
set tree_max_sink_slew $eco_tree_sink_slew
set setup_margin       $eco_setup_margin
set hold_margin        $eco_hold_margin
eco_repair_and_fill routed_repair.tcl

eco_time_on_extraction eco_route
puts "eco_route: [eco_reports]"

save_stage eco_route
