# ==========================================================================
# final.tcl : extraction, timing reports and hand-off files
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners eco
read_constraints
set design $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------------
# The DEF is written ahead of extraction, which drops the router's patches.
write_def     final.def
write_db      final.odb
write_verilog final.v
write_sdc     final.sdc

source $::env(TOOL_HOOKS)/write_gds.tcl

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef final.spef
read_spef  final.spef
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner SS
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "final: wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]
