# ==========================================================================
# check_common.tcl : result lines shared by the level checks
# ==========================================================================

set faults 0

proc result {name passed detail} {
  global faults
  if {!$passed} {
    incr faults
  }
  puts [format "check %-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

proc open_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

proc finish_checks {} {
  global faults
  puts "check: $faults faults"
  if {$faults > 0} {
    exit 1
  }
}
