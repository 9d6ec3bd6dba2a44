# ==========================================================================
# rail_end_grid.tcl : power grid build that feeds the rail ends
# ==========================================================================

# Where a rail runs on more than half a strap pitch past its last strap
# (beside a macro's halo), the grid builder adds a short strap there.
pdngen -feed_rail_ends
