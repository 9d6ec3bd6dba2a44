# ==========================================================================
# pad_keepout.tcl : M3 keep-outs beside the supply grid's via pads
# ==========================================================================
# The M3 pads of the grid's via stacks are 28 to 34 nm tall, so their
# ends are short edges: the design manual's rule M1.S.2, which M3
# follows, wants 25 nm between such an end and the side of a wire, and
# the technology LEF lets the router come to 18. Where the wire of the
# nearest M3 track beside a pad end would stand 18 to 25 nm from it, that
# track is kept out over the pad's height. The core straps are laid at an
# offset that leaves no pad so (flow/pdn.tcl); the short straps at rail
# ends beside macros stand where the rows end, and take these keep-outs.
# Sourced by pdn.tcl once the grid is built.

set tech   [ord::get_db_tech]
set block  [ord::get_db_block]
set m3     [$tech findLayer M3]
set tracks [lsort -integer [[$block findTrackGrid $m3] getGridX]]
set half   [expr {[$m3 getWidth] / 2}]
set dbu    [$tech getDbUnitsPerMicron]
set floor  [$m3 getSpacing]
set rule   [expr {int(round(0.025 * $dbu))}]

# The M3 tracks are one even pattern: its origin and step.
set origin [lindex $tracks 0]
set step   [expr {[lindex $tracks 1] - $origin}]
if {[lindex $tracks end] != $origin + ([llength $tracks] - 1) * $step} {
  error "pdn: the M3 tracks are not one even pattern"
}

# The nearest track whose wire lies wholly west of x, or east of it.
proc track_west {x} {
  set index [expr {int(floor(double($x - $::half - $::origin) / $::step))}]
  return [expr {$index < 0 ? "" : $::origin + $index * $::step}]
}
proc track_east {x} {
  set index [expr {int(ceil(double($x + $::half - $::origin) / $::step))}]
  return [expr {$index >= [llength $::tracks] ? "" : $::origin + $index * $::step}]
}

# One pad a via stack: the M3 of its vias, which stand on one point.
set pads [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { continue }
      lassign [$sbox getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m3} { continue }
        set shape [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                        [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        if {[dict exists $pads "$vx $vy"]} {
          lassign [dict get $pads "$vx $vy"] x1 y1 x2 y2
          lassign $shape a1 b1 a2 b2
          set shape [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] \
                          [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        }
        dict set pads "$vx $vy" $shape
      }
    }
  }
}

# A pad's west and east ends against the nearest track's wire beyond them.
set keepouts [dict create]
dict for {point shape} $pads {
  lassign $shape x1 y1 x2 y2
  set west [track_west $x1]
  if {$west ne "" && $x1 - ($west + $half) >= $floor && $x1 - ($west + $half) < $rule} {
    dict set keepouts "$west $y1 $y2" 1
  }
  set east [track_east $x2]
  if {$east ne "" && ($east - $half) - $x2 >= $floor && ($east - $half) - $x2 < $rule} {
    dict set keepouts "$east $y1 $y2" 1
  }
}

foreach key [dict keys $keepouts] {
  lassign $key t y1 y2
  odb::dbObstruction_create $block $m3 [expr {$t - $half}] $y1 [expr {$t + $half}] $y2
}
puts "pdn: [dict size $keepouts] M3 keep-outs beside via pads"
