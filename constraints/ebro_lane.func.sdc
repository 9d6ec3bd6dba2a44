# ============================================================================
# ebro_lane.func.sdc : lane partition constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] ebro_lane.sdc]
