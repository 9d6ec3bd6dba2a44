# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

foreach word $argv {
  set at [string first = $word]
  set [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads

# Standard cells first, so that their ps and fF set the units.
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Flops are limited to those with a scan twin, so the layout flow can swap
# every one. DFFHQx4 has none, and the scan cells themselves come later.
# DFFASRHQNx1 stays free for the reset synchronizers, whose asynchronous
# clear only it has; no other register has an asynchronous reset.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
foreach folder $include {
  lappend box_options -include $folder
}
read_rtl -top $top {*}$box_options {*}$files

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and are never merged, so that the sign-off
# register check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
  set_reset_inputs {*}$resets
}

# Units stay as groups in the flat netlist, for cell counts by module.
set_keep_hierarchy -all -across

# A synchronous reset clears an unknown value in a four-state gate run.
set_reset_gates -where_needed

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Instances named in kept are not merged with their neighbours, so that the
# test bypass of each reset stays beside its synchronizer.
foreach instance $kept {
  set_dont_touch [get_cells $instance]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                  > $out/results.txt
report_cell_usage               > $out/cells_by_module.txt
report_cell_usage -flat         > $out/cells.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20    > $out/paths.txt
report_check_types -violators   > $out/electrical.txt
report_memories                 > $out/memories.txt
report_self_check               > $out/self_check.txt

write_netlist -flat -paths $out/netlist.v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/ref_findings.txt $out/ref.v
