# ============================================================================
# ebro_fec.abstract.sdc : top-level constraints for writing its views
# ============================================================================

set sdc_mode func
set sdc_abstract 1
source [file join [file dirname [info script]] ebro_fec.sdc]
