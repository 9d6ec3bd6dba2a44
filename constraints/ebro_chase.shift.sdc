# ============================================================================
# ebro_chase.shift.sdc : Chase partition constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] ebro_chase.sdc]
