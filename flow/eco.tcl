# ==========================================================================
# eco.tcl : rerouting of listed pins on the routed database
# ==========================================================================
# The level file lists, in eco_v0_boxes, cell-internal V0 cuts that a
# sign-off DRC run of this very layout found under a routed M1 patch
# (rule V0.M1.AUX.3: the merged M1 over a V0 must be exactly as wide as
# the cut across the M1). For each box the stage finds the cell pin whose
# M1 holds it, lays an M1 obstruction over the cut so that the router's
# access to that pin keeps clear of it, takes up the pin's net and routes
# it again. The obstructions are removed before the database is saved.
# A box that lies in no signal pin means the list belongs to an earlier
# layout, and the stage stops. With an empty list the database passes
# unchanged.

source [file dirname [info script]]/common.tcl
load_corners repair
read_constraints
level_settings eco
source [file dirname [info script]]/route_options.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[llength $eco_v0_boxes] % 4 != 0} {
  error "eco: eco_v0_boxes holds [llength $eco_v0_boxes] numbers, not boxes of four"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set m1    [$tech findLayer M1]

proc to_dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

# The signal pin of a placed cell whose M1 holds the box.
proc pin_at {x1 y1 x2 y2} {
  set found {}
  foreach inst [$::block getInsts] {
    set bbox [$inst getBBox]
    if {$x1 < [$bbox xMin] || $x2 > [$bbox xMax] || $y1 < [$bbox yMin] || $y2 > [$bbox yMax]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $::m1} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          if {$x1 >= [$rect xMin] && $x2 <= [$rect xMax] && $y1 >= [$rect yMin] && $y2 <= [$rect yMax]} {
            lappend found $iterm
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set obstructions {}
set nets {}
foreach {x1 y1 x2 y2} $eco_v0_boxes {
  set box [lmap v [list $x1 $y1 $x2 $y2] {to_dbu $v}]
  set iterms [pin_at {*}$box]
  if {[llength $iterms] != 1} {
    error "eco: the box ($x1 $y1 $x2 $y2) lies in [llength $iterms] signal pins, not one; the list is not of this layout"
  }
  set iterm [lindex $iterms 0]
  set net   [$iterm getNet]
  puts [format "eco: V0 at (%.3f %.3f) in %s/%s, net %s" $x1 $y1 \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  lappend obstructions [odb::dbObstruction_create $block $m1 {*}$box]
  lappend nets $net
}

if {[llength $nets]} {
  set nets [lsort -unique $nets]
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc eco_drc.rpt {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "eco: net [$net getName] has no wire after routing"
    }
  }
  puts "eco: [llength $nets] nets routed again"
  source $::env(TOOL_HOOKS)/routed_checks.tcl
} else {
  puts "eco: nothing listed, the database passes unchanged"
}

save_stage eco
