# ==========================================================================
# floorplan_faults.tcl : placed lane with faults the floorplan check must see
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
read_libraries SS
read_db $::env(GOOD_DIR)/place.odb

set block [ord::get_db_block]

# macro turned upright
set ram [$block findInst u_ram0.u_ram]
$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setPlacementStatus FIRM

# one west pin moved to the east edge
set pin  [lindex [[$block findBTerm "soft_sign\[0\]"] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set die  [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] \
  [expr {[$die xMax] - $width}] 20000 [$die xMax] [expr {20000 + $width}]

# one scan chain cut at a flop in the middle of the die
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 0] > 90000} {
    set cut $inst
    break
  }
}
[$cut findITerm SI] disconnect
puts "faults: cut the chain at [$cut getName]"

write_db $::env(RESULTS_DIR)/place.odb
