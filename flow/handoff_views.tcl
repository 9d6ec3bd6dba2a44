# ==========================================================================
# handoff_views.tcl : hand-off SPEF and top views, one corner
# ==========================================================================

source [file dirname [info script]]/common.tcl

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
# Extraction
# --------------------------------------------------------------------------
# The kit's rules hold a single model, so every corner extracts model 0.
# With another corner's libraries loaded a few nets are split into other
# nodes, so the three files are not byte for byte the same.
read_libraries $view
read_db $::env(RESULTS_DIR)/final.odb
define_process_corner -ext_model_index 0 $view
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/${design}_$view.spef

# --------------------------------------------------------------------------
# Top Liberty
# --------------------------------------------------------------------------
if {$::env(HANDOFF_LIBERTY)} {
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $folder/${design}_$view.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
}
