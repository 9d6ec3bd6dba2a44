# ==========================================================================
# repair.tcl : routed clock and timing repair, fillers
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners route
read_constraints
source [file dirname [info script]]/$::env(DESIGN_NAME).tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
# The tree was sized on estimated wires, and routed leaves came out with
# slower edges, so it is evened out against the clock slew limit first.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_clock_tree -max_slew $tree_max_sink_slew -route_args {-or_seed 1}
repair_routed_timing -hold_margin $hold_margin -route_args {-or_seed 1}

# --------------------------------------------------------------------------
# Fillers and supplies
# --------------------------------------------------------------------------
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
puts "repair: [check_wiring] wiring faults"
puts "repair: [finish_route] markers left"

save_stage repair
