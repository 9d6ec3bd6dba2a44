# ==========================================================================
# repair_design.tcl : slew and load repair, test enables included
# ==========================================================================

repair_design -case_ports
