# ==========================================================================
# eco_place.tcl : ECO netlist edits, placement and global routes
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners start
read_constraints
level_settings eco
source $::flow_dir/eco_settings.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The routes of every net that the edits touch are brought up to date at
# the end of the stage.
remove_fillers
if {$eco_reroute eq "touched"} {
  global_route -start_incremental -congestion_report_file eco_congestion.rpt
}

# Each cell of the start carries its place, master, orientation and status
# in properties, because repair can give a new cell the name of one that it
# removed.
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  odb::dbIntProperty_create $inst eco_x $x
  odb::dbIntProperty_create $inst eco_y $y
  odb::dbStringProperty_create $inst eco_master [[$inst getMaster] getName]
  odb::dbStringProperty_create $inst eco_orient [$inst getOrient]
  odb::dbStringProperty_create $inst eco_status [$inst getPlacementStatus]
}

proc start_of {inst} {
  if {[odb::dbStringProperty_find $inst eco_master] eq "NULL"} {
    return {}
  }
  return [list [[odb::dbIntProperty_find $inst eco_x] getValue] [[odb::dbIntProperty_find $inst eco_y] getValue] \
    [[odb::dbStringProperty_find $inst eco_master] getValue] [[odb::dbStringProperty_find $inst eco_orient] getValue] \
    [[odb::dbStringProperty_find $inst eco_status] getValue]]
}

# The database keeps brackets in flat names escaped, as the release's own
# cells have them. A name from the plan is written the same way.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco_place: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco_place: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_place: no pin $pin on $inst_name"
  }
  return $iterm
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc is_state {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [$master getName]]
}

# --------------------------------------------------------------------------
# Netlist edits
# --------------------------------------------------------------------------
# Removed registers leave their scan chain closed behind them.
set added   {}
set is_added [dict create]
set clocks  {}
set touched {}
set removed 0
set handle [open $::env(ECO_PLAN)]
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    remove {
      set inst [$block findInst [db_name [lindex $words 1]]]
      set scan_in  [[$inst findITerm SI] getNet]
      set scan_out [[$inst findITerm QN] getNet]
      foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          attach $iterm $scan_in
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "eco_place: no master [lindex $words 2]"
      }
      set inst [odb::dbInst_create $block $master [db_name [lindex $words 1]]]
      lappend added $inst
      dict set is_added [$inst getName] 1
    }
    net {
      odb::dbNet_create $block [db_name [lindex $words 1]]
    }
    connect {
      attach [find_iterm [lindex $words 1] [lindex $words 2]] [find_net [lindex $words 3]]
    }
    endpoint {
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      lappend touched [$iterm getNet]
      attach $iterm [find_net [lindex $words 3]]
    }
    output {
      set net [[$block findBTerm [lindex $words 1]] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco_place: port [lindex $words 1] is not driven by a port buffer"
      }
      set input [$driver findITerm A]
      lappend touched [$input getNet]
      attach $input [find_net [lindex $words 2]]
    }
    clock {
      lappend clocks [lrange $words 1 3]
    }
    rename {
      [$block findInst [db_name [lindex $words 1]]] rename [db_name [lindex $words 2]]
    }
    default {
      error "eco_place: plan line not understood: $line"
    }
  }
}
close $handle
puts "eco_place: [llength $added] cells added, $removed registers removed"

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------
# A logic cell whose outputs drive nothing goes, and the drivers of its
# inputs are looked at again.
proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![is_state $master]} {
    lappend queue [$inst getName]
  }
}
set swept 0
while {[llength $queue]} {
  set next {}
  foreach name $queue {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $is_added $name] || ![is_dead $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ne $inst} {
          lappend next [[$other getInst] getName]
        }
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  set queue [lsort -unique $next]
}
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco_place: $swept dead cells swept, $empty empty nets removed"

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------
# Every cell that was placed stays where it is. A new cell starts at the
# mean of its placed neighbours, then the placer spreads the new cells
# among the fixed ones and legalises them.
# Old logic cells that eco_movable names may move with the new ones.
proc is_movable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [is_state $master]} {
    return 0
  }
  foreach pattern $::eco_movable {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set movable 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    if {[is_movable $inst]} {
      incr movable
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "eco_place: $movable old logic cells may move"

proc neighbour_mean {inst {fanout 40}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    set mean [neighbour_mean $inst]
    if {$mean eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
# cells that only meet wide nets, such as tie cells of a wide constant
foreach inst $unplaced {
  set mean [neighbour_mean $inst 100000]
  if {$mean eq ""} {
    error "eco_place: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$mean
  $inst setPlacementStatus PLACED
}

set added_names [lmap inst $added {$inst getName}]
global_placement -incremental -density $eco_density -random_seed 1 {*}$eco_place_args
detailed_placement

# Timing-driven placement may have sized or replaced new cells.
set added {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}

# --------------------------------------------------------------------------
# Clocks, scan enable and scan chains of the new state
# --------------------------------------------------------------------------
# A new cell on the root clock takes the leaf net of the nearest old
# register. New flops join a chain behind their nearest old flop.
# Only flops on the free-running tree lend their leaf, never those behind
# a clock gate.
proc gated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 0
}

set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_added [$inst getName]]
      && [[$inst findITerm CLK] getNet] ne "NULL" && ![gated [[$inst findITerm CLK] getNet]]} {
    lassign [$inst getLocation] x y
    lappend old_flops [list $x $y $inst]
  }
}
# Chain ends feed the scan-out buffers, so new flops go behind flops with
# a follower only.
set chain_flops {}
foreach item $old_flops {
  set flop [lindex $item 2]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend chain_flops $item
      break
    }
  }
}
set old_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $is_added [$inst getName]]} {
    lappend old_gates $inst
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach item $candidates {
    lassign $item cx cy other
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A new clock gate takes the clock net of the nearest old gate, which the
# tree has balanced for a gate and its buffer.
set located_gates {}
foreach gate $old_gates {
  lassign [$gate getLocation] x y
  lappend located_gates [list $x $y $gate]
}
foreach item $clocks {
  lassign $item name pin net_name
  set iterm [find_iterm $name $pin]
  if {$net_name eq "-" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gate [nearest [$iterm getInst] $located_gates]
    attach $iterm [[$gate findITerm CLK] getNet]
  } elseif {$net_name eq "-"} {
    set flop [nearest [$iterm getInst] $old_flops]
    attach $iterm [[$flop findITerm CLK] getNet]
  } else {
    attach $iterm [find_net $net_name]
  }
}

set gate_enable [[[lindex $old_gates 0] findITerm SE] getNet]
set stitched 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    attach [$inst findITerm SE] $gate_enable
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set flop [nearest $inst $chain_flops]
  set chain_net [[$flop findITerm QN] getNet]
  set follower ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set follower $iterm
    }
  }
  attach [$inst findITerm SE] [[$flop findITerm SE] getNet]
  attach [$inst findITerm SI] $chain_net
  if {$follower ne ""} {
    attach $follower [[$inst findITerm QN] getNet]
  } else {
    error "eco_place: [$flop getName] ends a chain; its follower is not a flop"
  }
  incr stitched
}
puts "eco_place: $stitched new flops stitched into the chains"

# Each new clock gate drives its entry's flops through buffers, one for each
# group of flops within eco_gate_span of one another, because the placer
# spreads an entry's flops over up to 90 um. Groups are cut in halves along
# their longer side. The gate goes to its flops' middle.
proc sink_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($dx, $dy) <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [sink_groups [lrange $sorted $half end] $span]]
}

set buffer_master [$db findMaster $eco_gate_buffer]
set gate_master   [$db findMaster $eco_gate_cell]
set gate_buffers 0
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst swapMaster $gate_master

  $gated setSigType CLOCK
  set base [string map {. _ \\ {} [ _ ] _} [$gated getName]]
  set index 0
  foreach group [sink_groups $sinks [expr {int($eco_gate_span * $dbu)}]] {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_eco_${base}_$index"]
    set net [odb::dbNet_create $block "clknet_eco_${base}_$index"]
    $net setSigType CLOCK
    attach [$buffer findITerm A] $gated
    attach [$buffer findITerm Y] $net
    set group_x 0
    set group_y 0
    foreach sink $group {
      lassign $sink iterm x y
      attach $iterm $net
      incr group_x $x
      incr group_y $y
    }
    $buffer setLocation [expr {$group_x / [llength $group]}] [expr {$group_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr gate_buffers
  }
}
detailed_placement
puts "eco_place: $gate_buffers buffers behind the new clock gates"

# --------------------------------------------------------------------------
# Repair on placed wires
# --------------------------------------------------------------------------
# Repair may size old cells. Only cells that are new or have another master
# may move when the placement is made legal again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
source $::env(TOOL_HOOKS)/repair_design.tcl
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$eco_repair_args

# Repair on global routes moves cells on its late paths, start cells too,
# and the slack that it reaches rests on those moves. A start cell that has
# its own master is therefore held where repair left it, and the others are
# made legal around it.
proc lock_kept_cells {} {
  foreach inst [$::block getInsts] {
    if {[lindex [start_of $inst] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc restore_kept_status {} {
  foreach inst [$::block getInsts] {
    set start [start_of $inst]
    if {$start ne ""} {
      $inst setPlacementStatus [lindex $start 4]
    }
  }
}

lock_kept_cells
detailed_placement
restore_kept_status
check_placement -verbose

# --------------------------------------------------------------------------
# Global routes
# --------------------------------------------------------------------------
# With eco_reroute "all", the signal wires go and every net is routed again
# around the kept clock wires.
if {$eco_reroute eq "touched"} {
  global_route -end_incremental
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_place: wires of $destroyed signal nets removed"
  global_route -congestion_report_file eco_congestion.rpt -verbose
}

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------
# The routes run around the locked cells, and the slack read on them was
# 180 ps below the placement's. Here repair may size the start cells too.
estimate_parasitics -global_routing
puts [format "eco_place: global routes before repair wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [sta::worst_slack -min]]
unset_case_analysis [get_ports scan_en]
source $::env(TOOL_HOOKS)/repair_design.tcl
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$eco_repair_args
lock_kept_cells
detailed_placement
restore_kept_status
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set moved 0
set moved_far 0
set resized 0
set kept 0
set area 0.0
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [$master getType] eq "BLOCK"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set start [start_of $inst]
  if {$start ne ""} {
    incr kept
    lassign $start x y start_master
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
      incr moved
    }
    if {$distance >= $dbu} {
      incr moved_far
    }
    if {$start_master ne [$master getName]} {
      incr resized
    }
    foreach property {eco_x eco_y eco_master eco_orient eco_status} {
      odb::dbProperty_destroy [odb::dbProperty_find $inst $property]
    }
  }
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner SS
report_checks -path_delay min -group_path_count 5 -corner FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "eco_place: added %d swept %d removed_registers %d kept %d moved %d moved_1um %d resized %d utilization %.3f wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [llength $added] $swept $removed $kept $moved $moved_far $resized [expr {$area / $core_area}] \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage eco_place
