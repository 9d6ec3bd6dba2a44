# ==========================================================================
# flat_views.tcl : netlist and estimated SPEF of a saved stage
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# --------------------------------------------------------------------------
# Netlist without cells that hold no logic
# --------------------------------------------------------------------------
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Before routing the wires are estimated from the placement, and after the
# global route from its guides.
if {$::env(VIEW_STAGE) in {place cts}} {
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
} else {
  estimate_parasitics -global_routing -spef_file $::env(VIEW_SPEF)
}
puts "flat_views: [llength $physical] kinds of cell without logic left out"
