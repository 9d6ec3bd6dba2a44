# ==========================================================================
# route.tcl : detailed routing
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners grt
read_constraints
level_settings route
source [file dirname [info script]]/route_options.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc route_drc.rpt {*}$route_args

save_stage route
