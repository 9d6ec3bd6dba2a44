# ==========================================================================
# grt.tcl : global routing and repair on routed estimates
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners cts
read_constraints
level_settings grt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on the routes
# --------------------------------------------------------------------------
# The test enables are constants under the functional constraints, and
# repair leaves such nets alone unless told, while sign-off still holds
# their slews to the cells' limits.
estimate_parasitics -global_routing
source $::env(TOOL_HOOKS)/repair_design.tcl
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner SS
report_checks -path_delay min -group_path_count 5 -corner FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "grt: wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]

save_stage grt
