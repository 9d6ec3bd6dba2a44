# ==========================================================================
# sim_netlist.tcl : placed database written as Verilog for simulation
# ==========================================================================

read_db $::env(PLACE_DB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells without logic
# --------------------------------------------------------------------------
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "sim_netlist: [llength [$block getInsts]] instances, [llength $physical] kinds of cell without logic left out"
