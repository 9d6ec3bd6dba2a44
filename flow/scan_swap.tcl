# ==========================================================================
# scan_swap.tcl : plain flops to mux-D scan flops
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage pdn

set db      [ord::get_db]
set block   [ord::get_db_block]
set enable  [[$block findBTerm scan_en] getNet]

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# The scan flop has other pins than the plain one, so each flop is made anew
# under its own name and takes over the nets. SDFH keeps the QN output of
# DFFHQN, so the functional polarity stays and only the shift path inverts
# from stage to stage.
set plain {}
set left  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $name]} {
    lappend plain $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend left [$inst getName]
  }
}

foreach inst $plain {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
}
global_connect

puts "scan_swap: [llength $plain] flops swapped, [llength $left] sequential cells left"
foreach name $left {
  puts "scan_swap: not swapped $name"
}

save_stage scan_swap
