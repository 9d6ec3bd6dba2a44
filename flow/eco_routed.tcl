# ==========================================================================
# eco_routed.tcl : steps that the ECO's routed stages share
# ==========================================================================

# --------------------------------------------------------------------------
# Session on a saved stage, with the ECO's settings
# --------------------------------------------------------------------------
proc eco_session {stage} {
  load_corners $stage
  read_constraints
  level_settings eco
  uplevel #0 [list source $::flow_dir/eco_settings.tcl]
  uplevel #0 [list source $::flow_dir/route_options.tcl]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# --------------------------------------------------------------------------
# Repair on extracted wires, then fillers and supplies
# --------------------------------------------------------------------------
# Functional constraints hold scan_en constant, and repair checks no limit
# on a constant net, so it is freed while the repair hook runs (as in
# repair.tcl). The hooks read their margins from global variables.
proc eco_repair_and_fill {hook} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  unset_case_analysis [get_ports scan_en]
  uplevel #0 [list source $::env(TOOL_HOOKS)/$hook]
  set_case_analysis 0 [get_ports scan_en]
  filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  uplevel #0 [list source $::env(TOOL_HOOKS)/routed_checks.tcl]
}

# --------------------------------------------------------------------------
# Timing on the routed wires
# --------------------------------------------------------------------------
# The extraction reaches the timer through a SPEF file, read for each
# corner of the session: the extraction alone leaves the timer without
# wires.
proc eco_time_on_extraction {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $name.spef
  }
}

proc eco_reports {} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner SS
  report_checks -path_delay min -group_path_count 5 -corner FF
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [format "wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
    [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
