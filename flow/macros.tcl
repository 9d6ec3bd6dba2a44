# ==========================================================================
# macros.tcl : macro placement, halos and tap cells
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage floorplan
level_settings macros

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]

# --------------------------------------------------------------------------
# Macros of this level, west to east
# --------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
puts "macros: [llength $macros] found"

# --------------------------------------------------------------------------
# Partition: one row along the north edge of the core
# --------------------------------------------------------------------------
if {$level_kind eq "partition"} {
  set sizes {}
  set row_width 0.0
  foreach name $macros orientation $macro_orientation gap [concat $macro_gap 0] {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[string match *90 $orientation]} {
      lassign [list $height $width] width height
    }
    lappend sizes [list $width $height]
    set row_width [expr {$row_width + $width + $gap}]
  }

  set core_west  [expr {double([$core xMin]) / $dbu}]
  set core_east  [expr {double([$core xMax]) / $dbu}]
  set core_north [expr {double([$core yMax]) / $dbu}]
  # Every macro starts on a site column, so that the rows beside it end
  # on whole sites.
  set x [expr {($core_west + $core_east - $row_width) / 2}]
  set x [expr {$core_west + round(($x - $core_west) / $site_width) * $site_width}]

  foreach name $macros orientation $macro_orientation gap [concat $macro_gap 0] size $sizes {
    lassign $size width height
    set y [expr {$core_north - $height}]
    # Without -exact the macro moves onto the routing tracks, so that its
    # pins can be reached after it is turned.
    # A macro that the snap pushed over the core's north edge goes down by
    # one M4 pitch and is placed again.
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    while {[[[$block findInst $name] getBBox] yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
      [$block findInst $name] setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    set placed [[[$block findInst $name] getBBox] xMin]
    puts [format "macros: %-16s %-4s at %8.3f %8.3f" $name $orientation [expr {double($placed) / $dbu}] $y]
    set x [expr {$x + $width + $gap}]
    set x [expr {$core_west + ceil(($x - $core_west) / $site_width - 1e-6) * $site_width}]
  }
}

# --------------------------------------------------------------------------
# Top: partitions stacked from the north strip down, keep-out on the north
# --------------------------------------------------------------------------
proc pins_on_tracks {inst} {
  set checked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
        continue
      }
      if {[dict exists $checked [$layer getName]]} {
        continue
      }
      set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      set grid [[ord::get_db_block] findTrackGrid $layer]
      set on_track [expr {$centre in [$grid getGridY]}]
      dict set checked [$layer getName] $on_track
    }
  }
  return [expr {[llength [dict values $checked]] > 0 && 0 ni [dict values $checked]}]
}

if {$level_kind eq "top"} {
  set y [expr {$die_height - $north_strip}]
  foreach {name orientation} $stack {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set y [expr {$y - $spine_height}]
      puts [format "macros: spine channel down to %.3f" $y]
      continue
    }
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    # A partition's pins can be reached only if they lie on the top's
    # tracks, so the partition goes down row by row from its place in the
    # stack until one pin of each horizontal layer does. The next one
    # stacks from there.
    set y [expr {$y - $height}]
    set row_y [expr {floor($y / $row_height + 1e-6) * $row_height}]
    for {set step 0} {$step < 64} {incr step} {
      set y [expr {$row_y - $step * $row_height}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $west_strip $y] -orientation $orientation -exact
      if {[pins_on_tracks $inst]} {
        break
      }
    }
    if {$step == 64} {
      error "macros: no place on the tracks for $name"
    }
    puts [format "macros: %-16s %-4s at %8.3f %8.3f, %d rows down" $name $orientation \
      $west_strip $y $step]
    set y [expr {$y - $channel}]
  }

  # The monitor's keep-out takes no cells and no wires below M6.
  set keepout [list $keepout_west [expr {$die_height - $keepout_size}] \
                    [expr {$keepout_west + $keepout_size}] $die_height]
  create_blockage -region $keepout
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value $keepout {expr {round($value * $dbu)}}]
  }
  puts "macros: keep-out $keepout"

  # Rows are cut around the keep-out before the taps go in, since tapcell
  # passes over placement blockages.
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] west south east north
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $south || [$box yMin] >= $north} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set y      [$box yMin]
    set first  [$box xMin]
    set last   [$box xMax]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($west - $first) / $pitch}]
    set east_start [expr {$first + int(ceil(double($east - $first) / $pitch)) * $pitch}]
    set east_sites [expr {($last - $east_start) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $first $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Halos and taps
# --------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
