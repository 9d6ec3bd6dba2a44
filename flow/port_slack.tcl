# ==========================================================================
# port_slack.tcl : partition slack by port group against its budgets
# ==========================================================================

source [file dirname [info script]]/common.tcl
set corner $::env(SLACK_CORNER)
read_libraries $corner
read_db $::env(RESULTS_DIR)/final.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------
set groups [dict create \
  ebro_lane  {soft_* in flip_in_* in rst_n in chase_* in cfg_* in scan_in in
              dec_* out flip_out_* out stall_* out stat_* out scan_out out} \
  ebro_chase {soft_* in stall_* in rst_n in scan_in in
              chase_* out stat_* out scan_out out}]

# --------------------------------------------------------------------------
# Worst slack through each group
# --------------------------------------------------------------------------
# A group whose paths are all unconstrained has no worst path, and the run
# stops there rather than report it as met.
set kind [expr {$corner eq "FF" ? "min" : "max"}]
foreach {pattern direction} [dict get $groups $::env(DESIGN_NAME)] {
  set ports [get_ports $pattern]
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $kind -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $kind -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "port_slack: no timed path through $pattern"
  }
  set worst [lindex $paths 0]
  puts [format "port_slack: %s %s %s %s %.1f" $::env(DESIGN_NAME) $pattern $direction $corner \
    [expr {[$worst slack] * 1e12}]]
}
