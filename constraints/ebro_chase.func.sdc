# ============================================================================
# ebro_chase.func.sdc : Chase partition constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] ebro_chase.sdc]
