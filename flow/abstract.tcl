# ==========================================================================
# abstract.tcl : partition LEF and one Liberty view a corner
# ==========================================================================

source [file dirname [info script]]/common.tcl

set view    $::env(ABSTRACT_VIEW)
set folder  $::env(RESULTS_DIR)/abstract
set design  $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
if {$view eq "lef"} {
  load_stage final
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  exit
}

# --------------------------------------------------------------------------
# Liberty, one corner loaded
# --------------------------------------------------------------------------
# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold misses at the top. The clock port's driving cell would be
# counted into every arc of the view, so the view's own constraints leave
# the drivers out.
read_libraries $view
read_db $::env(RESULTS_DIR)/final.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
