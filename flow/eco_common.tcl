# Procedures shared by the ECO's route and fix stages

# Place and size of every cell, to find what repair adds, moves or resizes
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# Cells that are neither new nor changed since the last route stay locked while the rest are legalized.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $::routed $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters $::flow(tie_cell) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets of cells that changed since the last route
proc changed_nets {} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name place} [cell_places] {
    if {[dict exists $::routed $name] && [dict get $::routed $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

proc extract_corners {name scenes} {
  global build_dir
  foreach {corner rules} $::flow(extraction_rules) {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/${name}_$corner.spef
    foreach scene $scenes {
      if {[string match ${corner}* $scene]} {
        read_spef -corner $scene $build_dir/${name}_$corner.spef
      }
    }
  }
}

# Electrical repair in both modes, as the release's, with a margin (%) on slew and capacitance
proc repair_patch_electrical {margin} {
  set port [get_ports scan_mode]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $port
  }
  repair_design -case_ports -slew_margin $margin -cap_margin $margin
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value $port
  }
  set_mode func
}

# Cells of the release stay LOCKED through a stage, so that no legalization, including the one that
# places antenna diodes, moves them. Their names are those the patch stage did not add.
proc lock_release_cells {} {
  set added {}
  set changes [open $::build_dir/eco_patch_changes.txt]
  foreach line [split [read $changes] "\n"] {
    lassign [split $line " "] kind name
    if {$kind eq "added"} {
      dict set added $name 1
    }
  }
  close $changes
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
