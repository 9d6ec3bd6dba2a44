# ==========================================================================
# handoff_views.tcl : top LEF, or the top Liberty of one corner
# ==========================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl

set view    $::env(HANDOFF_VIEW)
set folder  $::env(VIEW_DIR)
set design  $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Top LEF
# --------------------------------------------------------------------------
if {$view eq "lef"} {
  read_libraries SS
  read_db $::env(RESULTS_DIR)/final.odb
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  exit
}

# --------------------------------------------------------------------------
# Top Liberty
# --------------------------------------------------------------------------
# Timed on the parasitics that the top's sign-off run extracted for this
# corner (HANDOFF_SPEF), the same file that the hand-off delivers. A net
# of the layout that the file leaves unannotated stops the session.
read_libraries $view
read_db $::env(RESULTS_DIR)/final.odb
read_constraints
read_spef $::env(HANDOFF_SPEF)

# A driver without a load has no wire to annotate and is only counted.
set unloaded 0
set missing  {}
foreach {line loads} [unannotated_drivers] {
  if {$loads} {
    lappend missing $line
  } else {
    incr unloaded
  }
}
puts "handoff: $view annotation of $::env(HANDOFF_SPEF): [llength $missing] loaded drivers unannotated, $unloaded without load"
if {[llength $missing]} {
  error "handoff: [llength $missing] loaded drivers unannotated, first [lrange $missing 0 9]"
}

write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
