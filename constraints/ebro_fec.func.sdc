# ============================================================================
# ebro_fec.func.sdc : top-level constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] ebro_fec.sdc]
