# ============================================================================
# ebro_fec.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] ebro_fec.sdc]
