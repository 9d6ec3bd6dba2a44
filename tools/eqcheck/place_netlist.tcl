# ==========================================================================
# place_netlist.tcl : placed lane database written as Verilog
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

# --------------------------------------------------------------------------
# Whole netlist
# --------------------------------------------------------------------------
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# --------------------------------------------------------------------------
# Copy without scan outputs
# --------------------------------------------------------------------------
# The RTL ties scan_out low and the flow drives it from the chains, so the
# ports go from this copy and from the reference. The database on disk is
# never written back.
set removed 0
foreach bterm [$block getBTerms] {
  if {[regsub {\[\d+\]$} [$bterm getName] {}] in $::env(SCAN_OUTPUTS)} {
    # Placement marks port nets do-not-touch, which forbids the removal.
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "place_netlist: [llength $physical] kinds of cell without logic left out, $removed scan outputs removed"
write_verilog -remove_cells $physical $::env(CORE_NETLIST_FILE)
