# ==========================================================================
# write_gds.tcl : layout with the cells' and partitions' GDS merged
# ==========================================================================

# The register files and RAM banks have no layout of their own.
set cell_gds [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds]
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -cells [concat $cell_gds [partition_gds]] -allow_empty {fake.*} final.gds
