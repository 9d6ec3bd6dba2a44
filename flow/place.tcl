# ==========================================================================
# place.tcl : global placement, scan stitching and legal placement
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage scan_swap
level_settings place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# SDFL is the falling-edge scan flop. SDFH stays usable, so that repair can
# size the swapped flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed 1
save_stage global_place

# --------------------------------------------------------------------------
# Scan chains by location
# --------------------------------------------------------------------------
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_root [clock_root [$inst findITerm CLK]] $inst
  }
}

foreach {root chains} $scan_domains {
  set flops [dict get $flops_by_root $root]
  set count [llength $chains]
  puts "scan: [llength $flops] flops on $root in $count chains"

  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -real -index 0 $located]
  set size    [expr {int(ceil(double([llength $located]) / $count))}]
  set band    [expr {round($scan_band * $dbu)}]

  foreach chain $chains {
    set group [lrange $located 0 [expr {$size - 1}]]
    set located [lrange $located $size end]

    # Serpentine up through the west half of the slice and down through the
    # east half, so that both ends of a chain lie at the south edge with the
    # scan ports.
    set half  [expr {[llength $group] / 2}]
    set order {}
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] direction {1 -1} {
      set ordered {}
      foreach item $part {
        lassign $item x y inst
        set row [expr {$direction * ($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key $inst]
      }
      set ordered [lsort -integer -index 1 $ordered]
      set ordered [lsort -integer -index 0 $ordered]
      foreach item $ordered {
        lappend order [lindex $item 2]
      }
    }

    # No chain ends on the first stage of a synchronizer.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set tail  [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $tail]]
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [net_of [$inst findITerm QN] "scan_q_[$inst getName]"]
    }

    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    # the tie cell that held the port low goes with its net
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
      set drivers {}
      foreach iterm [$tie getITerms] {
        lappend drivers [$iterm getInst]
      }
      odb::dbNet_destroy $tie
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
    }
    puts "scan: chain $chain has [llength $order] flops, ends at [[lindex $order end] getName]"
  }
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Every level drives each output and takes each input through a buffer of
# its own beside the pin: a partition so that its views hold under the long
# wires of the top, the top because sign-off asks for one at every port
# that switches. This comes after stitching, so that scan_out gets one too.
buffer_ports

# --------------------------------------------------------------------------
# Buffering and legal placement
# --------------------------------------------------------------------------
# Functional constraints hold scan_en constant, and repair leaves a constant
# net alone. It is freed while the buffers go in, so that it gets a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# --------------------------------------------------------------------------
# Setup repair on placed wires
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
# --------------------------------------------------------------------------
# Port nets
# --------------------------------------------------------------------------
# Later repair may move a load onto a port's own net to speed it up (a clock
# gate's enable, once), which leaves the port without its buffer. Each port
# net must meet buffers or inverters alone here, and is left alone after.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_ports $constant_ports]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $master]} {
      lappend bare_ports "[$bterm getName] ([[$iterm getInst] getName]/[[$iterm getMTerm] getName] $master)"
      break
    }
  }
  $net setDoNotTouch 1
}
if {[llength $bare_ports]} {
  error "place: ports that meet logic with no buffer: $bare_ports"
}

set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts [format "place: wns_ps %.1f tns_ps %.1f hold_ps %.1f area_um2 %.1f cells %d scan_en_port_loads %d" \
  [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] $area $cells $enable_loads]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
