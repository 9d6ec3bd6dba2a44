# ============================================================================
# ebro_lane.sdc : lane partition constraints for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ps from the mean clock arrival)
# ----------------------------------------------------------------------------

# One set for all four instances, revised once from the flat timing of the
# first routed top (runs/013) so that each boundary's slack is shared
# evenly between the lane and the top, and frozen since.
set lane_soft_in         540
set lane_spine_in        635
set lane_reset_in        485
set lane_result_in       570
set lane_config_in       620
set lane_dec_out         335
set lane_spine_out       415
set lane_stall_out       610
set lane_stat_out        540
set lane_scan            [dict get {func 520 shift 2150} $sdc_mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set core_period          [dict get {func 941 shift 8000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register file has a typical view only, so it takes twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

set scan_level           [dict get {func 0 shift 1} $sdc_mode]

# Scan enable is 0 in functional mode and 1 through every shift cycle.
set_case_analysis $scan_level [get_ports scan_en]
# Test mode holds the same level as scan enable in each mode.
set_case_analysis $scan_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Views are written without drivers, which would otherwise be counted
# into every arc of the view. The top's own cells drive these pins.
if {![info exists sdc_abstract] || !$sdc_abstract} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [dict create \
  soft_*     $lane_soft_in \
  flip_in_*  $lane_spine_in \
  rst_n      $lane_reset_in \
  chase_*    $lane_result_in \
  cfg_*      $lane_config_in \
  lane_id    $lane_config_in \
  scan_in    $lane_scan]

dict for {pattern budget} $inputs {
  set_input_delay {*}$core -max $budget [get_ports $pattern]
  set_input_delay {*}$core -min 0 [get_ports $pattern]
}

set outputs [dict create \
  dec_*      $lane_dec_out \
  flip_out_* $lane_spine_out \
  stall_*    $lane_stall_out \
  stat_*     $lane_stat_out \
  scan_out   $lane_scan]

dict for {pattern budget} $outputs {
  set_output_delay {*}$core -max $budget [get_ports $pattern]
  set_output_delay {*}$core -min 0 [get_ports $pattern]
}
