# ==========================================================================
# common.tcl : kit files, shared sizes and the stage loader
# ==========================================================================

# --------------------------------------------------------------------------
# Kit files
# --------------------------------------------------------------------------
set platform     $::env(PLATFORM_DIR)
set lib_folder   $platform/lib/NLDM
set vt_tags      {R L SL}
set macro_cells  {fakeregfile_128x64 fakeram_256x128}

set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc corner_libs {corner} {
  global lib_folder vt_tags macro_cells
  set files {}
  foreach tag $vt_tags {
    set vt [expr {$tag eq "R" ? "RVT" : "${tag}VT"}]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [glob $lib_folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
    lappend files $lib_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The macros come with one typical view, which stands for every corner.
  foreach cell $macro_cells {
    lappend files $lib_folder/$cell.lib
  }
  return $files
}

# --------------------------------------------------------------------------
# Kit grid (um) and supplies
# --------------------------------------------------------------------------
set site_width        0.054
set row_height        0.270
set power_net         VDD
set ground_net        VSS

# --------------------------------------------------------------------------
# Level settings
# --------------------------------------------------------------------------
# The shared settings (levels.tcl) and the level file (DESIGN.tcl) group
# their settings into sections headed by the stages that read them. A stage
# takes only its own sections, and the build counts only their text into
# the stage's stamp (level_sections.py), so a setting that one stage reads
# does not rebuild the stages before it. The checks take every section.
set flow_dir [file dirname [file normalize [info script]]]

proc level_settings {stage} {
  set ::flow_stage $stage
  foreach file [list levels.tcl $::env(DESIGN_NAME).tcl] {
    uplevel #0 [list source $::flow_dir/$file]
  }
}

proc settings {stages body} {
  if {$::flow_stage eq "all" || [lsearch -exact $stages $::flow_stage] >= 0} {
    uplevel #0 $body
  }
}

# --------------------------------------------------------------------------
# Stage loader
# --------------------------------------------------------------------------
proc read_libraries {corner} {
  global tech_lef cell_lefs platform macro_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }
  foreach lef [partition_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach lib [partition_libs $corner] {
    read_liberty $lib
  }
}

proc partition_lefs {} {
  if {![info exists ::env(BLOCK_LEFS)]} { return {} }
  return $::env(BLOCK_LEFS)
}

proc partition_gds {} {
  if {![info exists ::env(BLOCK_GDS)]} { return {} }
  return $::env(BLOCK_GDS)
}

proc partition_libs {corner} {
  set name BLOCK_LIBS_[string toupper $corner]
  if {![info exists ::env($name)]} { return {} }
  return $::env($name)
}

proc load_stage {stage {corner SS}} {
  read_libraries $corner
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Clock tree and routing stages time the slow corner for setup and the
# fast one for hold in one session.
proc load_corners {stage {corners {SS FF}}} {
  global tech_lef cell_lefs platform macro_cells
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }
  foreach lef [partition_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [partition_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# After the tree the constraints are read again, so that the port budgets
# count from the mean arrival at the registers.
# Repair keeps data slews 40 ps under the cells' 320 ps limit, because
# sign-off's extraction read up to 45 ps more than the flow's on a few long
# repair nets. The tighter limit is the flow's own and stays out of the SDC.
set flow_max_slew 280

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_max_transition $::flow_max_slew [current_design]
}

proc save_stage {stage} {
  write_db  $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}

# --------------------------------------------------------------------------
# Clock port of a flop
# --------------------------------------------------------------------------
# The walk goes back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
