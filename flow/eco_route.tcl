# ==========================================================================
# eco_route.tcl : ECO detailed routing, routed repair and fillers
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners eco_place
read_constraints
level_settings eco
source $::flow_dir/eco_settings.tcl
source $::flow_dir/route_options.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
# Wires of the nets that the edits left alone are kept, and give way only
# where a new cell needs the room.
detailed_route -output_drc eco_route_drc.rpt {*}$route_args

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
set tree_max_sink_slew $eco_tree_sink_slew
set setup_margin       $eco_setup_margin
set hold_margin        $eco_hold_margin
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
source $::env(TOOL_HOOKS)/routed_repair.tcl
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Fillers and supplies
# --------------------------------------------------------------------------
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
source $::env(TOOL_HOOKS)/routed_checks.tcl

# The extraction reaches the timer through a SPEF file, read for each
# corner of the session.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef eco_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner eco_route.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner SS
report_checks -path_delay min -group_path_count 5 -corner FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco_route: wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage eco_route
