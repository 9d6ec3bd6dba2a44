# ==========================================================================
# eco_port_timing.tcl : release 1.0's port timing, read for the ECO
# ==========================================================================
# The top is frozen, so each lane port keeps what release 1.0's top leaves
# it. PORT_SOURCE top writes the top's setup slack through each lane pin;
# PORT_SOURCE lane writes each port's slack on its budget and its slack from
# the clock port on. eco_ports.tcl reads both tables.

source [file dirname [info script]]/common.tcl

# --------------------------------------------------------------------------
# One routed level at SS on its own parasitics
# --------------------------------------------------------------------------
read_libraries SS
read_db $::env(PORT_DB)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PORT_SPEF)
set block  [ord::get_db_block]
set handle [open $::env(PORT_TABLE) w]

proc slack_of {pin_or_port} {
  set slack [get_property $pin_or_port slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

if {$::env(PORT_SOURCE) eq "top"} {
  # ------------------------------------------------------------------------
  # Setup slack of the top through each pin of the lanes, the worst of the
  # four instances
  # ------------------------------------------------------------------------
  set worst [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ebro_lane"} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} { continue }
      set name  [[$iterm getMTerm] getName]
      set slack [slack_of [get_pins [$inst getName]/$name]]
      if {$slack eq ""} { continue }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  puts $handle "# port top_slack_ps"
  foreach name [lsort -dictionary [dict keys $worst]] {
    puts $handle [format "%s %.1f" $name [dict get $worst $name]]
  }
  puts "eco_port_timing: top slack of [dict size $worst] lane pins"
} else {
  # ------------------------------------------------------------------------
  # Each port's slack on its budget, and from the clock port on: with a
  # delay of 0 on the ideal clock, the slack is the time from the port's
  # arrival to the end of the cycle
  # ------------------------------------------------------------------------
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set name  [$bterm getName]
    set slack [slack_of [get_ports $name]]
    if {$slack eq ""} { continue }
    lappend ports [list $name [string tolower [$bterm getIoType]] $slack]
  }
  foreach port $ports {
    lassign $port name direction
    set_${direction}_delay -clock core_clk -max 0 [get_ports $name]
  }
  puts $handle "# port direction budget_slack_ps slack_at_0_ps"
  foreach port $ports {
    lassign $port name direction budget
    puts $handle [format "%s %s %.1f %.1f" $name $direction $budget [slack_of [get_ports $name]]]
  }
  puts "eco_port_timing: [llength $ports] ports"
}
close $handle
