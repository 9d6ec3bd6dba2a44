# ==========================================================================
# floorplan_faults.tcl : placed lane with faults the checks must see
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
read_libraries SS
read_db $::env(GOOD_DIR)/place.odb

set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros ram other

# macro turned on its side
$ram setPlacementStatus PLACED
$ram setOrient R90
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

# second register file laid over the first
$other setPlacementStatus PLACED
$other setLocation {*}[$ram getLocation]
$other setPlacementStatus FIRM

# one cell without its power pin
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "faults: [$inst getName] lost VDD"
    break
  }
}

# one flop without its clock
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $cut} {
    [$inst findITerm CLK] disconnect
    puts "faults: [$inst getName] lost its clock"
    break
  }
}

# two cells in five moved to SLVT
set db      [ord::get_db]
set count   0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_R $name]} {
    continue
  }
  incr count
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$count % 5 < 2 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "faults: $swapped cells moved to SLVT"

write_db $::env(RESULTS_DIR)/place.odb
