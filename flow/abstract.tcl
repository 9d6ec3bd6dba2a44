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
  load_stage place
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  exit
}

# --------------------------------------------------------------------------
# Liberty, one corner loaded
# --------------------------------------------------------------------------
# The clock port's driving cell would be counted into every arc of the
# view, so the constraints are read without it.
set sdc_abstract 1
read_libraries $view
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
