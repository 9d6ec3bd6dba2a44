# ==========================================================================
# eco_ports.tcl : ECO lane ports held to what the frozen top leaves them
# ==========================================================================
# The lane's port budgets count from the mean clock arrival at its
# registers, and the ECO's tree came about 60 ps later than release 1.0's
# (the new entries' clock gates and the routed clock rounds). Every output
# therefore left the lane later while it still met its budget, and the
# frozen top, closed on release 1.0's views, missed setup through the few
# pins where it had less in hand (dec_data[19], run 029). Here each port is
# held, from the clock port on, to its release 1.0 timing plus the top's
# setup slack through that pin in release 1.0, less eco_port_margin, where
# that is tighter than its budget; the routed lane is then repaired on
# those limits. Sign-off keeps the budgets alone.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_routed.tcl
eco_session eco_route
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Release 1.0's tables (eco_port_timing.tcl)
# --------------------------------------------------------------------------
proc read_table {file} {
  set table [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  if {![dict size $table]} {
    error "eco_ports: $file holds no ports"
  }
  return $table
}
set top_table  [read_table $::env(RESULTS_DIR)/port_top.txt]
set lane_table [read_table $::env(RESULTS_DIR)/port_lane.txt]

proc port_slack {name} {
  set slack [get_property [get_ports $name] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "eco_ports: $name has no setup slack"
  }
  return $slack
}

proc failing_ports {held when} {
  set failing 0
  foreach name $held {
    if {[port_slack $name] < 0} {
      incr failing
      puts [format "eco_ports: %s misses its limit by %.1f ps%s" $name [expr {-[port_slack $name]}] $when]
    }
  }
  return $failing
}

# --------------------------------------------------------------------------
# The ECO's port timing now, on its budgets and from the clock port on
# --------------------------------------------------------------------------
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_time_on_extraction eco_ports_before
set budget_slack [dict create]
dict for {name fields} $lane_table {
  dict set budget_slack $name [port_slack $name]
}
dict for {name fields} $lane_table {
  set_[lindex $fields 0]_delay -clock core_clk -max 0 [get_ports $name]
}
set open_slack [dict create]
dict for {name fields} $lane_table {
  dict set open_slack $name [port_slack $name]
}
read_constraints

# --------------------------------------------------------------------------
# Limits where the top binds
# --------------------------------------------------------------------------
# A port may come later than in release 1.0 by what the top had in hand
# through it, less the margin, and by no less than nothing. The limit is
# written as a delay on the ideal clock, and only where it is tighter than
# the budget.
set held {}
set handle [open $::env(RESULTS_DIR)/eco_ports.sdc w]
puts $handle "# Written by eco_ports.tcl from release 1.0's lane and top timing"
dict for {name fields} $lane_table {
  lassign $fields direction release_budget release_open
  if {![dict exists $top_table $name]} { continue }
  set allowed [expr {max(0.0, [lindex [dict get $top_table $name] 0] - $eco_port_margin)}]
  set held_delay   [expr {$release_open - $allowed}]
  set budget_delay [expr {[dict get $open_slack $name] - [dict get $budget_slack $name]}]
  if {$held_delay > $budget_delay} {
    puts $handle [format "set_%s_delay -clock core_clk -max %.1f \[get_ports {%s}\]" $direction $held_delay $name]
    lappend held $name
  }
}
close $handle
read_sdc $::env(RESULTS_DIR)/eco_ports.sdc
set failing [failing_ports $held ""]
puts "eco_ports: [llength $held] ports held, $failing of them failing"

# --------------------------------------------------------------------------
# Repair on extracted wires, fillers and supplies
# --------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set setup_margin $eco_setup_margin
set hold_margin  $eco_hold_margin
remove_fillers
eco_repair_and_fill port_repair.tcl

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set added 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} { continue }
  if {![dict exists $masters $name]} {
    incr added
  } else {
    dict set kept $name 1
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set removed 0
dict for {name master} $masters {
  if {![string match FILLER* $master] && ![dict exists $kept $name]} {
    incr removed
  }
}
eco_time_on_extraction eco_ports_after
set failing [failing_ports $held " after repair"]
set figures [eco_reports]
puts [format "eco_ports: held %d failing %d added %d removed %d resized %d %s" \
  [llength $held] $failing $added $removed $resized $figures]

save_stage eco
