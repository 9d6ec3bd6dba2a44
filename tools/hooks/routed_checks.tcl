# ==========================================================================
# routed_checks.tcl : wiring faults and router markers left
# ==========================================================================

set wiring_faults [check_wiring]
set markers_left  [finish_route {*}$via_in_pin]
puts "repair: $wiring_faults wiring faults"
puts "repair: $markers_left markers left"
