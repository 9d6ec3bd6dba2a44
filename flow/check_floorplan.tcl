# ==========================================================================
# check_floorplan.tcl : level against floorplan and scan targets
# ==========================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/check_common.tcl
read_libraries SS
# The placed database by default; CHECK_STAGE=final checks the routed one.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
level_settings all

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# Limits of the specification: the widest channel between partitions (um)
# and the SLVT share of the logic cells (%).
set channel_limit     12.0
set slvt_limit_pct    28

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed_pct [expr {100.0 * $placed / $core_area}]
if {$level_kind eq "partition"} {
  set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  set sized_pct [expr {100.0 * [$property getValue] / $core_area}]
  set target_pct [expr {100.0 * $target_utilization}]
  set rows       [expr {round([microns [$core dy]] / $row_height)}]
  if {$frozen_rows > 0} {
    # A frozen outline is held to its rows; the netlist's share is reported.
    result utilization [expr {$rows == $frozen_rows}] \
      [format "outline frozen at %d rows (%d), netlist %.2f%% against %.0f%%, placed %.2f%% with buffers and taps" \
        $frozen_rows $rows $sized_pct $target_pct $placed_pct]
  } else {
    result utilization [expr {$sized_pct <= $target_pct + 0.05 && $sized_pct > $target_pct - 1.0}] \
      [format "sized %.2f%% for %.0f%%, placed %.2f%% with buffers and taps" \
        $sized_pct $target_pct $placed_pct]
  }
} else {
  result utilization 1 [format "placed %.2f%% of the core, partitions included" $placed_pct]
}

# --------------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------------
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
result slvt [expr {$logic_cells > 0 && $slvt_pct <= $slvt_limit_pct}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells $slvt_pct $slvt_limit_pct]

# --------------------------------------------------------------------------
# Channels between partitions
# --------------------------------------------------------------------------
# Partitions stacked next to each other leave at most the allowed channel
# between them. The spine between lanes 1 and 2 is a strip of its own.
if {$level_kind eq "top"} {
  set previous ""
  set widest   0.0
  set widths   {}
  set count    0
  foreach {name orientation} $stack {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set previous ""
      continue
    }
    incr count
    if {$previous ne ""} {
      set gap [microns [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
      lappend widths [format "%s-%s %.2f" [$previous getName] $name $gap]
      set widest [expr {max($widest, $gap)}]
    }
    set previous $inst
  }
  result channels [expr {$count == 5 && $widest <= $channel_limit}] \
    "[join $widths {, }] um (at most $channel_limit)"
}

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------
if {$level_kind eq "top"} {
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio  [expr {$height / $width}]
  result aspect [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "die %.3f x %.3f um, %.3f" $width $height $ratio]

  set box [list [expr {round($keepout_west * $dbu)}] [expr {round(($height - $keepout_size) * $dbu)}] \
                [expr {round(($keepout_west + $keepout_size) * $dbu)}] [$die yMax]]
  lassign $box west south east north
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $west && [$area yMin] <= $south \
        && [$area xMax] >= $east && [$area yMax] >= $north} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= $west && [$area yMin] <= $south && [$area xMax] >= $east && [$area yMax] >= $north} {
      lappend layers [[$area getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    set area [$inst getBBox]
    if {[$area xMax] > $west && [$area xMin] < $east && [$area yMax] > $south && [$area yMin] < $north} {
      incr inside
    }
  }
  set third [expr {abs($keepout_west - $width / 3.0) < $site_width}]
  result keepout [expr {$blocked && $missing eq "" && $inside == 0 && $third}] \
    "placement blockage $blocked, layers free of wires $layers, cells inside $inside, at a third $third"
}

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------
set wrong {}
set counted 0
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set on [dict get [dict create \
        left   [expr {[$box xMin] == [$die xMin]}] \
        right  [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        top    [expr {[$box yMax] == [$die yMax]}]] $edge]
      incr counted
      if {!$on} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
result pin_sides [expr {[llength $wrong] == 0 && $counted == $signal_ports}] \
  "$counted of $signal_ports ports checked, [llength $wrong] off their edge [lrange $wrong 0 4]"

# --------------------------------------------------------------------------
# Macro orientation
# --------------------------------------------------------------------------
if {$level_kind eq "partition"} {
  set expected {}
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] orientation $macro_orientation {
    lappend expected $name $orientation
  }
} else {
  set expected {}
  foreach {name orientation} $stack {
    if {$orientation ne ""} {
      lappend expected $name $orientation
    }
  }
}
set wrong {}
foreach {name orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong $name
  }
}
result macros [expr {[llength $wrong] == 0 && [llength $expected] > 0}] \
  "[expr {[llength $expected] / 2}] placed as set, wrong: $wrong"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# A chain is followed from its scan_in port to each SI, and from each QN on,
# until it reaches its scan_out port. The walk passes buffers and inverters,
# since repair puts in both.
proc next_stage {net} {
  set queue [list $net]
  set seen  {}
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return {}
}

set chained [dict create]
set broken {}
set summary {}
foreach {root chains} $scan_domains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set domains {}
    while {1} {
      lassign [next_stage $net] kind item
      if {$kind ne "flop"} {
        break
      }
      if {[dict exists $chained [$item getName]]} {
        set kind loop
        break
      }
      dict set chained [$item getName] $chain
      dict set domains [clock_root [$item findITerm CLK]] 1
      incr length
      set last [$item getName]
      set net [[$item findITerm QN] getNet]
    }
    set ends_right [expr {$kind eq "port" && $item eq "scan_out\[$chain\]"}]
    set one_domain [expr {[dict keys $domains] eq [list $root]}]
    set sync_end [string match $sync_first_stage $last]
    if {!$ends_right || !$one_domain || $sync_end || $length == 0} {
      lappend broken "$chain:$kind:[dict keys $domains]:$length"
    }
    lappend summary $length
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# The reset synchronizers' stages need an asynchronous clear, which no scan
# flop has. test_mode bypasses them, so they stay off the chains.
set plain        0
set reset_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [string match *_reset.stage* [$inst getName]]} {
    incr reset_stages
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    incr plain
  }
}
result scan [expr {[llength $broken] == 0 && [dict size $chained] == $scan_flops && $plain == 0}] \
  "chains $summary, [dict size $chained] of $scan_flops scan flops, $plain plain flops, $reset_stages reset synchronizer stages off the chains, faults $broken"

# --------------------------------------------------------------------------
# Routing layers and supplies
# --------------------------------------------------------------------------
set top_layer  [lindex [split $signal_layers -] 1]
set top_level  [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set expected_top [expr {$level_kind eq "top" ? "M7" : "M6"}]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set stored [$block getMaxRoutingLayer]
result layers [expr {$top_layer eq $expected_top && [llength $high_pins] == 0 && $stored == $top_level}] \
  "signals $signal_layers, stored top level $stored, pins above it: [llength $high_pins]"

set open_supply [open_supply_pins $block]
set supply_layer [expr {$level_kind eq "top" ? "M9" : "M6"}]
set supply_pins 1
foreach net [list $power_net $ground_net] {
  set found 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    set supply_pins 0
  }
}
result supplies [expr {$open_supply == 0 && $supply_pins}] \
  "unconnected supply pins $open_supply, block pins on $supply_layer $supply_pins"

finish_checks
