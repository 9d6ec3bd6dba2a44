# ==========================================================================
# pnr_check.tcl : laypnr session around the placement check
# ==========================================================================

# Under --no-guess the session ends on laypnr's own checks. Setup and
# limits are left out, because a placement with ideal clocks and one
# unbuffered clock net cannot meet them yet.
check_run {placement power_grid clocked timed}

source $::env(FLOW_DIR)/check_place.tcl
