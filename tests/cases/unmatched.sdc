# ==========================================================================
# unmatched.sdc : lane constraints with one that matches nothing
# ==========================================================================

source [file join [file dirname [info script]] .. .. constraints ebro_lane.func.sdc]

set_false_path -from [get_ports lane_number]
