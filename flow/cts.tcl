# ==========================================================================
# cts.tcl : clock tree, memory clocks and timing repair
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_corners place
read_sdc $::env(SDC_FILE)
level_settings cts

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# --------------------------------------------------------------------------
# AOI21xp33 to AOI21xp5
# --------------------------------------------------------------------------
# Every V0.M1.AUX.3 marker of the first sign-off runs sat in an AOI21xp33
# that the router had reached. AOI21xp5 has the same footprint and pins,
# so the swap moves nothing.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match AOI21xp33_ASAP7_75t_* $name]} {
    $inst swapMaster [$db findMaster [string map {xp33 xp5} $name]]
    incr swapped
  }
}
puts "cts: $swapped AOI21xp33 cells swapped to AOI21xp5"

# --------------------------------------------------------------------------
# Memory clock pins off the tree
# --------------------------------------------------------------------------
# Left on the tree, the memories get a macro branch of their own that runs
# well ahead of the registers around them. Their clock pins are taken off
# and joined to the nearest register leaf of their own clock net (the port
# or a clock gate's output) once the tree stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {!$memory_leaf_clock || [lsearch -exact $macro_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach name {clk wclk rclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL"} {
      continue
    }
    lappend memory_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, and not with
# the platform's average of all layers.
set_wire_rc -clock -layer M5
if {$tree_leaf_sinks ne ""} {
  set_cts_config -sink_clustering_size $tree_leaf_sinks
}
source $::env(TOOL_HOOKS)/clock_tree.tcl

# --------------------------------------------------------------------------
# Memory clock pins onto the register leaves
# --------------------------------------------------------------------------
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The walk back from a leaf stops at the first cell that is not a buffer of
# the tree, so a leaf behind another clock gate never matches.
proc tree_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  dict lappend leaves [tree_source $net] [list {*}[pin_centre $clock_pin] $net]
}

foreach item $memory_clocks {
  lassign $item pin source
  lassign [pin_centre $pin] x y
  set best [$block findNet $source]
  set nearest 0
  if {[dict exists $leaves $source]} {
    set best ""
    foreach leaf [dict get $leaves $source] {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
  }
  $pin connect $best
  puts [format "cts: %s/%s of %s on %s, %.1f um from its leaf" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $source [$best getName] \
    [expr {double($nearest) / $dbu}]]

  # A memory clock pin loads as much as 40 flops, so each one gets a
  # driver of its own just outside the macro's pin edge.
  if {$memory_clock_cell ne ""} {
    set box [[$pin getInst] getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set location [list [expr {double($x) / $dbu + $side * 2.5}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $memory_clock_cell -location $location \
      -load_pins [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
      -buffer_name memory_clock -net_name memory_clock
  }
}

# --------------------------------------------------------------------------
# Repair on the built tree
# --------------------------------------------------------------------------
read_constraints
estimate_parasitics -placement
source $::env(TOOL_HOOKS)/repair_design.tcl
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner SS
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "cts: wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]

save_stage cts
