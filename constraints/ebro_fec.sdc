# ============================================================================
# ebro_fec.sdc : top-level constraints for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ps from the mean clock arrival)
# ----------------------------------------------------------------------------

set soft_in              380
set dec_out              470
set ahb_in               1250
set ahb_out              1250
set scan_budget          [dict get {func 235 shift 2000} $sdc_mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set core_period          [dict get {func 941 shift 8000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fabric_clk
# ----------------------------------------------------------------------------

set fabric_period        [dict get {func 2500 shift 8000} $sdc_mode]

create_clock -name fabric_clk -period $fabric_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Settings and the request enter the core through two-stage synchronizers,
# and the held counter is read only after the acknowledge is synchronized.
# Each crossing path is bounded by one core period, so every bit of a bus
# lands within one cycle of the others.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The acknowledge and the held counter cross back under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so hold has no meaning across them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

set scan_level           [dict get {func 0 shift 1} $sdc_mode]

# Scan enable is 0 in functional mode and 1 through every shift cycle.
set_case_analysis $scan_level [get_ports scan_en]
# Test mode holds the same level as scan enable in each mode, and in shift
# it lets the reset pins act on the logic directly.
set_case_analysis $scan_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The top's views are written without drivers, as the partitions' are.
if {![info exists sdc_abstract] || !$sdc_abstract} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports dec_*]

# ----------------------------------------------------------------------------
# Soft input and decoded output
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

set_input_delay {*}$core -max $soft_in [get_ports soft_*]
set_input_delay {*}$core -min 0 [get_ports soft_*]
set_output_delay {*}$core -max $dec_out [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# ----------------------------------------------------------------------------
# AHB-Lite
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]

set_input_delay {*}$fabric -max $ahb_in $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_out $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max $scan_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max $scan_budget [get_ports ahb_hresetn]
set_input_delay {*}$fabric -min 0 [get_ports ahb_hresetn]

if {$sdc_mode eq "func"} {
  # The core reset pin is asynchronous and reaches only its synchronizer,
  # whose clear passes the fall on to the logic behind it. One core period
  # bounds both, so the release keeps the two or three edges of delay that
  # the reset sequence counts on.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  # An asynchronous pin has no hold relation to the clock.
  set_false_path -hold -from [get_ports rst_n]
  # The fabric reset pin is bounded in the same way by one fabric period.
  set_max_delay $fabric_period -ignore_clock_latency -from [get_ports ahb_hresetn]
  # An asynchronous pin has no hold relation to the clock.
  set_false_path -hold -from [get_ports ahb_hresetn]
} else {
  # The tester holds both resets inactive through every shift cycle,
  # because with test_mode high a low reset would clear the chains.
  set_case_analysis 1 [get_ports {rst_n ahb_hresetn}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain 43 holds the fabric_clk registers, all others core_clk registers.
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 43} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[43]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[43]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[43]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[43]}]
