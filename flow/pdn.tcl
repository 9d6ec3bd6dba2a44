# ==========================================================================
# pdn.tcl : supply connections and power grid
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage pins
level_settings pdn

# The level's grid_options name what it adds to the common pattern:
# north_pair, an M6 pair along the north edge of the core, and
# feed_rail_ends, straps at rail ends beside the macros.
foreach option $grid_options {
  if {$option ni {north_pair feed_rail_ends}} {
    error "pdn: unknown grid option $option"
  }
}

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# --------------------------------------------------------------------------
# Partition grid, M1 to M6, pins on M6
# --------------------------------------------------------------------------
# The M5 straps stand 0.309 um from the core's edge, at the top too. The
# M3 pads of the via stacks from the M2 rails are 90 nm wide and 34 nm
# tall. At this offset the nearest M3 track wire that the router may lay
# beside a pad end (18 nm off or more) lies 30 nm from it, where the design
# manual's rule M1.S.2, which M3 follows, wants 25 nm; at 0.3 every VDD pad
# had a track's wire 21 nm from its west end. pad_keepout.tcl keeps the
# router off any track that still comes closer.
if {$level_kind eq "partition"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.309
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # An M6 pair along the north edge of the core, over the macros there:
  # VDD below, VSS above, inside the core.
  if {"north_pair" in $grid_options} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
      -number_of_straps 1 -starts_with POWER -offset [expr {$core_height - 0.772}]
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Each macro grid lays M5 straps over its own M4 rails. Once a macro is
  # turned by 90 degrees these rails run north to south, so the straps are
  # laid right on top of them at a wide pitch that keeps most pins free.
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
    -halo [lrepeat 4 $macro_grid_halo]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

# --------------------------------------------------------------------------
# Top grid: M8 and M9 over the die, M7 down to the partitions' M6 pins
# --------------------------------------------------------------------------
# The M9 straps are the supply pins that the parent connects to. At pitches
# of 10.8 um on M7 and 21.6 um on M8 and M9 the first top run dropped 3.1%
# on VDD and 3.7% on VSS, against 2%, at the middle of the partitions, so
# M7 runs at the partitions' own 5.4 um pitch and M8 and M9 at 10.8 um.
# pdngen's default cuts between M6 and M7 stand closer than the V6 rule
# allows, so the connections between M6 and M9 get cut pitches.
# Straps of 1.6 um on M8 and M9 need 1.0 um beside a strap of the other
# net (the technology LEF's spacing table for wide metal over 1.8 um of
# run); at 0.4 um the router marked every pair.
# A macro grid counts its offset from the partition's edge, the core grid
# from the core's: the partitions' M7 offset is moved by the difference,
# so that both sets of straps stand on the same lines. Apart, they ended
# 1.7 um to the side of each other at every partition edge, and signal
# wires on M7 and V6 there shorted to the strap ends.
if {$level_kind eq "top"} {
  set m7_pitch  5.4
  set m7_offset 2.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
  set part_x {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend part_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
  }
  if {[llength [lsort -unique -real $part_x]] != 1} {
    error "pdn: the partitions' west edges differ ($part_x); one M7 offset cannot align them"
  }
  set part_m7_offset [expr {fmod($core_x + $m7_offset - [lindex $part_x 0], $m7_pitch)}]
  if {$part_m7_offset < 0} { set part_m7_offset [expr {$part_m7_offset + $m7_pitch}] }
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.309
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ebro_lane ebro_chase} \
    -halo [lrepeat 4 0.0]
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $part_m7_offset
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partitions -layers {M7 M8}
}

# With feed_rail_ends no rail runs more than half a pitch past its last
# strap. The grid is then built by the hook, which adds short straps at the
# rail ends beside the macros.
if {"feed_rail_ends" in $grid_options} {
  source $::env(TOOL_HOOKS)/rail_end_grid.tcl
} else {
  pdngen
}
source [file dirname [info script]]/pad_keepout.tcl
save_stage pdn
