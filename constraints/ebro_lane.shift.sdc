# ============================================================================
# ebro_lane.shift.sdc : lane partition constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] ebro_lane.sdc]
