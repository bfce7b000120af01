# Procedures shared by the ECO on the routed layout and the antenna fix after it
# The sourcing script sets ::eco_stage (the name of the stage that it saves) and ::routed, the
# place, orientation and master of every cell as last routed.

# Place and size of every cell, to find what an ECO moved
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# A sign-off report belongs to a layout when the stamp beside it holds that layout's DEF hash.
proc signoff_stamp_matches {dir stage} {
  set stamp $dir/layout.sha256
  if {![file exists $stamp]} {
    return 0
  }
  set file [open $stamp]
  set expected [lindex [read $file] 0]
  close $file
  return [expr {$expected eq [lindex [exec sha256sum $::build_dir/$stage.def] 0]}]
}

# Legal placement, and the wires of every net whose cells moved or changed since the last route
# Cells that are neither new nor resized since the last route are locked while the new ones are
# legalized, so that no routed neighbour moves. A moved clock buffer would have its whole branch
# routed again, which shifts the tree by more than the trims that caused it.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $::routed $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_again {} {
  global build_dir
  set block [ord::get_db_block]
  legalize_changed
  set after [cell_places]
  set touched {}
  dict for {name place} $after {
    if {[dict exists $::routed $name] && [dict get $::routed $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Buffers taken out again leave the nets that they joined without wires, though no cell on them moved.
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  puts "eco: [expr {[dict size $after] - [dict size $::routed]}] cells added, [dict size $touched] nets to route again"
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Antennas of the rerouted nets
  global_route -start_incremental
  repair_antennas $::flow(diode_cell) {*}$::flow(antenna_options) -ratio_margin $::flow(antenna_margin)
  legalize_changed
  global_route -end_incremental
  detailed_route -output_drc $build_dir/${::eco_stage}_drc.rpt -droute_time_limit $::flow(route_time_limit)
  set ::routed [cell_places]
  unset -nocomplain ::lines_unrouted
}

# Extraction of every corner, read by the scenes of that corner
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

# Antenna misses that sign-off reported on a layout
# Each gate that sign-off found at the end of a wire with too much side area gets a buffer with a
# large input in front of it. The pins are read from the report in dir when its stamp names the
# given stage's DEF, else none.
proc antenna_sinks {dir stage} {
  set report $dir/antenna.rpt
  if {![signoff_stamp_matches $dir $stage] || ![file exists $report]} {
    puts "$::eco_stage: no sign-off antenna report of $stage in $dir"
    return {}
  }
  set sinks {}
  set current ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match *VIOLATED* $line] && $current ni $sinks} {
      lappend sinks $current
    }
  }
  close $file
  return $sinks
}

# Buffers in front of the antenna pins. Tied SRAM pins are left out, since their tie cells sit
# beside them. Returns the number of buffers put in, which are named prefix_0, prefix_1 and on.
proc insert_antenna_buffers {sinks prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "$::eco_stage: antenna pin $name is not in the layout"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::flow(tie_cell)} {
        set tied 1
      }
    }
    if {$tied} {
      puts "$::eco_stage: antenna pin $name is tied off, left as it is"
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::flow(antenna_buffer) -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
  }
  puts "$::eco_stage: $count antenna buffers"
  return $count
}
