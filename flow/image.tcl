# ==========================================================================
# image.tcl : layout picture of a placed or routed level
# ==========================================================================

source [file dirname [info script]]/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform/lef/$cell.lef
}
foreach lef [partition_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_def $::env(RESULTS_DIR)/$stage.def

set die   [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 480.0}] $::env(IMAGE_FILE)
