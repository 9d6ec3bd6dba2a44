# ==========================================================================
# check_place.tcl : placed level against constraints, macros and supplies
# ==========================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/check_common.tcl
load_stage place
level_settings all

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------------
set legal [expr {![catch {check_placement -verbose} message]}]
result cells $legal "legal placement $message"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# A macro must be fixed, on the manufacturing grid and on the site columns,
# inside the core and a halo clear of every other macro.
set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core   [$block getCoreArea]
set site   [expr {round($site_width * $dbu)}]
set halo   [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
                     && ([$box xMin] - [$core xMin]) % $site == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$fixed || !$on_grid || !$inside} {
    lappend wrong "[$inst getName]:fixed=$fixed,grid=$on_grid,inside=$inside"
  }
}

set close {}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo \
        && [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
      lappend close "[$first getName]/[$second getName]"
    }
  }
}
result macros [expr {[llength $wrong] == 0 && [llength $close] == 0}] \
  "[llength $macros] macros, misplaced: $wrong, within a halo: $close"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
set open_supply [open_supply_pins $block]
set grids_joined 1
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    set grids_joined 0
  }
}
result supplies [expr {$open_supply == 0 && $grids_joined}] \
  "unconnected supply pins $open_supply, every grid shape joined $grids_joined"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# This check comes last, because under --no-guess a gap that it finds ends
# the session.
set timed [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
result constrained $timed "every endpoint timed, every register clocked, no loop"

finish_checks
