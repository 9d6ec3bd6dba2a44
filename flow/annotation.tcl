# ==========================================================================
# annotation.tcl : drivers that a timing session's parasitics leave out
# ==========================================================================
# Read by the flat timing and the hand-off view sessions, not by the layout
# stages.

# --------------------------------------------------------------------------
# Drivers without parasitics
# --------------------------------------------------------------------------
# Each driver that report_parasitic_annotation lists, as a pair of its
# pin (or port) and the load count of its net, 0 for a pin on no net. A
# line that is not understood, or totals that do not match the list, stop
# the session.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set drivers {}
  set totals  {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      dict set totals [expr {$partial eq "" ? "none" : "partial"}] $count
      continue
    }
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
      set pin [get_ports -quiet $line]
    }
    if {[llength $pin] != 1} {
      error "annotation line not understood: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ni {"" NULL}} {
      with_output_to_variable net_text {report_net [get_full_name $net]}
      if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
        error "no load count for $line"
      }
    }
    lappend drivers $line $loads
  }
  if {![dict exists $totals none] || ![dict exists $totals partial]} {
    error "report_parasitic_annotation gave no totals"
  }
  if {[llength $drivers] / 2 != [dict get $totals none] + [dict get $totals partial]} {
    error "[expr {[llength $drivers] / 2}] drivers listed against totals $totals"
  }
  return $drivers
}
