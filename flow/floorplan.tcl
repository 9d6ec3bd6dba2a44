# ==========================================================================
# floorplan.tcl : die, core rows and tracks
# ==========================================================================

source [file dirname [info script]]/common.tcl

read_libraries SS
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
level_settings floorplan

# --------------------------------------------------------------------------
# Area to place
# --------------------------------------------------------------------------
# Plain flops are counted at the size of their scan twin, since the swap
# comes after the die is fixed.
set block       [ord::get_db_block]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
odb::dbDoubleProperty_create $block floorplan_cell_area [expr {$cell_area + $macro_area}]

# --------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------
if {$level_kind eq "partition"} {
  set core_width  [expr {$partition_width - 2 * $partition_margin}]
  set needed      [expr {($cell_area + $macro_area) / $target_utilization}]
  set rows        [expr {int(ceil($needed / $core_width / $row_height))}]
  set rows        [expr {$rows + $rows % 2}]
  if {$frozen_rows > 0} {
    set rows $frozen_rows
  }
  set core_height [expr {$rows * $row_height}]
  set die_width   $partition_width
  set die_height  [expr {$core_height + 2 * $partition_margin}]
  set core_margin $partition_margin
}
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
if {$level_kind eq "top"} {
  puts [format "floorplan: west strip %.3f um, east strip %.3f um, keep-out at x %.3f um" \
    $west_strip $east_strip $keepout_west]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
