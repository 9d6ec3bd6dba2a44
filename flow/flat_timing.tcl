# ==========================================================================
# flat_timing.tcl : one corner and mode of the flat top
# ==========================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/annotation.tcl

set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set top         $::env(FLAT_TOP)
set partitions  $::env(FLAT_PARTITIONS)
set out_dir     $::env(FLAT_OUT)
set trees_built $::env(FLAT_TREES)
set estimated   $::env(FLAT_ESTIMATED)
set failures    {}

file mkdir $out_dir
set report [open $out_dir/flat.rpt w]

proc section {title} {
  puts $::report "\n== $title\n"
}

proc csv_line {fields} {
  join [lmap field $fields {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,
}

proc put {line} {
  puts $::report $line
  puts "flat: $line"
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------
# No LEF is read, so the design links from Liberty alone for timing.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

foreach level [concat $partitions $top] {
  read_verilog $::env(FLAT_NETLIST_$level)
}
link_design $top

# Cells without a library view link as empty boxes. Tap and filler cells
# have no pins and may do so, but a box with connections breaks its paths.
set boxes {}
set wired_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  dict incr boxes [get_property $cell ref_name]
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend wired_boxes [get_full_name $cell]
  }
}

set instances {}
foreach level $partitions {
  set found [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $found]} {
    error "flat: no instance of $level in $top"
  }
  foreach inst $found {
    dict set instances [get_full_name $inst] $level
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
set spef_files [list top $::env(FLAT_SPEF_$top)]
read_spef $::env(FLAT_SPEF_$top)
dict for {inst level} $instances {
  read_spef -path $inst $::env(FLAT_SPEF_$level)
  lappend spef_files $inst $::env(FLAT_SPEF_$level)
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# at_mean_arrival in the top's SDC takes its reference register from the
# whole flat design, partition registers included.
set ::clock_tree_built $trees_built
set sdc_mode $mode
read_sdc $::env(FLAT_SDC)

# The partition netlists are flat, so one level below the instance holds
# every cell and net of the partition. Nets on the partition's ports are
# left to the top's derate, because a flat net takes one derate for all of
# its loads.
proc partition_objects {kind inst} {
  set found [get_$kind -quiet $inst/*]
  if {![llength $found]} {
    error "flat: no $kind in $inst"
  }
  if {$kind eq "cells" && [llength [get_cells -quiet -filter "is_hierarchical == true" $inst/*]]} {
    error "flat: $inst holds hierarchy, which its derates would not reach"
  }
  if {$kind eq "nets"} {
    set ports [dict create]
    foreach pin [get_pins $inst/*] {
      dict set ports [get_full_name $pin] 1
    }
    set found [lmap net $found {
      if {[dict exists $ports [get_full_name $net]]} continue
      set net
    }]
  }
  return $found
}

# Only the derates of a partition's own set apply inside it. A derate on
# library cells is taken as written, and one on the whole design is put on
# the cells and nets of every instance of that partition.
proc partition_derates {level insts} {
  set count 0
  set file [open $::env(FLAT_PARTITION_SDC_$level)]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_timing_derate\s+(.*)$} $line -> arguments]} {
      continue
    }
    incr count
    if {[string first {[} $arguments] >= 0} {
      eval set_timing_derate $arguments
      continue
    }
    set options [lsearch -all -inline -not -regexp $arguments {^-(cell|net)_delay$}]
    set kinds   [lsearch -all -inline -regexp $arguments {^-(cell|net)_delay$}]
    if {![llength $kinds]} {
      set kinds {-cell_delay -net_delay}
    }
    foreach inst $insts {
      if {"-cell_delay" in $kinds} {
        set_timing_derate {*}$options -cell_delay [partition_objects cells $inst]
      }
      if {"-net_delay" in $kinds} {
        set_timing_derate {*}$options -net_delay [partition_objects nets $inst]
      }
    }
  }
  close $file
  if {!$count} {
    error "flat: no derate in $::env(FLAT_PARTITION_SDC_$level)"
  }
  return $count
}

foreach level $partitions {
  set insts [dict keys [dict filter $instances value $level]]
  set count [partition_derates $level $insts]
  puts "flat: $count derates of $level on [join $insts {, }]"
}

if {$trees_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]

section summary
put [format "corner %s mode %s clocks %s" $corner $mode \
  [expr {$trees_built ? "propagated" : "ideal"}]]
put [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

section link
put "link instances [join [lmap {inst level} $instances {string cat $inst=$level}] { }]"
dict for {name count} $boxes {
  put "link box $name $count"
}
put "link boxes with connections [llength $wired_boxes]"
if {[llength $wired_boxes]} {
  lappend failures "[llength $wired_boxes] cells without a library view are connected"
  foreach cell [lrange $wired_boxes 0 19] {
    puts $report "  $cell"
  }
}

# --------------------------------------------------------------------------
# Parasitic annotation
# --------------------------------------------------------------------------
# A driver with no load has no wire to annotate and is only counted. The
# placement estimate leaves out the nets of tie cells, whose outputs never
# switch, so these are only counted in estimated views. Any other net
# without parasitics fails the run.
set unannotated {}
set dangling    {}
set constant    {}
foreach {line loads} [unannotated_drivers] {
  set pin [get_pins -quiet $line]
  if {![llength $pin]} {
    set pin [get_ports -quiet $line]
  }
  set owner top
  foreach inst [dict keys $instances] {
    if {[string match $inst/* $line]} {
      set owner $inst
    }
  }
  if {!$loads} {
    dict lappend dangling $owner $line
  } elseif {$estimated && ![get_property $pin is_port] && ![llength [get_pins -quiet \
               -filter "direction == input" -of_objects [get_cells -of_objects $pin]]]} {
    dict lappend constant $owner $line
  } else {
    dict lappend unannotated $owner $line
  }
}

section "parasitic annotation"
foreach {owner file} $spef_files {
  put [format "parasitics %-8s %s" $owner $file]
}
foreach owner [concat top [dict keys $instances]] {
  set missing [expr {[dict exists $unannotated $owner] ? [llength [dict get $unannotated $owner]] : 0}]
  set open    [expr {[dict exists $dangling $owner] ? [llength [dict get $dangling $owner]] : 0}]
  set tied    [expr {[dict exists $constant $owner] ? [llength [dict get $constant $owner]] : 0}]
  put [format "annotation %-8s unannotated %d unloaded %d tied %d" $owner $missing $open $tied]
  if {$missing} {
    lappend failures "$missing unannotated nets in $owner"
    foreach pin [lrange [dict get $unannotated $owner] 0 19] {
      puts $report "  $pin"
    }
  }
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------
section "setup paths"
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1
}
puts $report $text

section "hold paths"
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1
}
puts $report $text

# The worst endpoints for setup and for hold, one path each, so that two
# runs on other parasitics can be compared endpoint by endpoint.
set endpoint_count 200
set csv [open $out_dir/endpoints.csv w]
puts $csv "kind,rank,slack_ps,start,end"
foreach {kind delay} {setup max hold min} {
  set rank 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count $endpoint_count \
                  -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    puts $csv [csv_line [list $kind $rank [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
  }
  if {!$rank} {
    error "flat: no $kind path to list"
  }
}
close $csv

# --------------------------------------------------------------------------
# Clocks across the hierarchy
# --------------------------------------------------------------------------
# Views without clock trees are timed with ideal clocks. The skew and
# latency of their untreed clock nets say nothing, so they are not printed.
set clock_sections {"clock skew" "clock latency" "latency by instance"}
if {!$trees_built} {
  foreach title $clock_sections {
    section $title
    put "$title: not measured, the views hold no clock tree"
  }
  set timed_clocks {}
} else {
  section "clock skew"
  with_output_to_variable text {report_clock_skew -setup -digits 1}
  puts $report $text
  with_output_to_variable text {report_clock_skew -hold -digits 1}
  puts $report $text

  section "clock latency"
  with_output_to_variable text {report_clock_latency -digits 1}
  puts $report $text

  # Latency at the register clock pins of each instance, so that the
  # offset between the partitions' trees and the top's can be read.
  section "latency by instance"
  puts $report [format "%-7s %-10s %-8s %6s %10s %10s %10s" "" clock owner pins early_ps mean_ps late_ps]
  set timed_clocks [get_clocks *]
}

foreach clock $timed_clocks {
  set name [get_name $clock]
  set early {}
  set late  {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set owner top
    set pin_name [get_full_name $pin]
    foreach inst [dict keys $instances] {
      if {[string match $inst/* $pin_name]} {
        set owner $inst
      }
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} {
      continue
    }
    dict lappend early $owner $min
    dict lappend late  $owner $max
  }
  foreach owner [dict keys $early] {
    set lows  [dict get $early $owner]
    set highs [dict get $late $owner]
    set mean  [expr {([tcl::mathop::+ {*}$lows] + [tcl::mathop::+ {*}$highs]) / (2.0 * [llength $lows])}]
    put [format "latency %-10s %-8s %6d %10.1f %10.1f %10.1f" $name $owner [llength $lows] \
      [tcl::mathfunc::min {*}$lows] $mean [tcl::mathfunc::max {*}$highs]]
  }
}

# --------------------------------------------------------------------------
# Boundary table
# --------------------------------------------------------------------------
# Port groups are the names of a partition's [[timing.port]] entries. The
# catch-all entry sets drivers and loads only and forms no group.
proc port_groups {level} {
  set groups {}
  set in_port 0
  set file [open $::env(FLAT_PORTS_$level)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*\[} $line]} {
      set in_port [regexp {^\s*\[\[timing\.port\]\]} $line]
    } elseif {$in_port && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
      if {$name ne "*" && $name ni $groups} {
        lappend groups $name
      }
    }
  }
  close $file
  if {![llength $groups]} {
    error "flat: no port groups in $::env(FLAT_PORTS_$level)"
  }
  return $groups
}

proc worst_through {pins delay} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    return {none none none}
  }
  return [list [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]]
}

section boundary
set rows {}
set csv [open $out_dir/boundary.csv w]
puts $csv "instance,group,direction,corner,mode,setup_ps,hold_ps,setup_start,setup_end,hold_start,hold_end"
puts $report [format "%-8s %-11s %-4s %5s %9s %9s  %s" instance group dir pins setup_ps hold_ps "worst setup end"]
dict for {inst level} $instances {
  set grouped {}
  foreach group [port_groups $level] {
    set pins [get_pins -quiet $inst/$group]
    if {![llength $pins]} {
      error "flat: group $group matches no pin of $inst"
    }
    foreach direction {input output} {
      set side {}
      foreach pin $pins {
        if {[get_property $pin direction] eq $direction} {
          lappend side $pin
          lappend grouped [get_full_name $pin]
        }
      }
      if {![llength $side]} {
        continue
      }
      lassign [worst_through $side max] setup setup_start setup_end
      lassign [worst_through $side min] hold hold_start hold_end
      set dir [dict get {input in output out} $direction]
      puts $csv [csv_line [list $inst $group $dir $corner $mode $setup $hold \
        $setup_start $setup_end $hold_start $hold_end]]
      lappend rows [list $inst $group $dir $setup $hold]
      puts $report [format "%-8s %-11s %-4s %5d %9s %9s  %s" $inst $group $dir [llength $side] \
        $setup $hold $setup_end]
    }
  }
  set other {}
  foreach pin [get_pins $inst/*] {
    if {[get_full_name $pin] ni $grouped} {
      lappend other [get_name $pin]
    }
  }
  puts $report "$inst pins in no group: [join [lsort $other] { }]"
}
close $csv

# Worst groups of the run, setup first
foreach {kind index} {setup 3 hold 4} {
  set timed [lsearch -all -inline -not -index $index $rows none]
  foreach row [lrange [lsort -real -index $index $timed] 0 2] {
    lassign $row inst group dir setup hold
    put [format "boundary worst %-5s %-8s %-11s %-3s setup %8s hold %8s" $kind $inst $group $dir $setup $hold]
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
section verdict
if {[llength $failures]} {
  put "FAIL [join $failures {; }]"
  close $report
  exit 1
}
put "PASS checks of the run (timing figures are not judged)"
close $report
