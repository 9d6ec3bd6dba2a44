# ==========================================================================
# repair.tcl : routed clock and timing repair, fillers
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners route
read_constraints
level_settings repair
source [file dirname [info script]]/route_options.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
# The router's own repair commands are kept with the tools.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# Functional constraints hold scan_en constant, and repair checks no limit
# on a constant net: routed wires then left the enable's tree over the
# slew limit (runs/015). It is freed while the routed repair runs. It has
# no input delay, so freeing it adds no timed path from the port.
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

save_stage repair
