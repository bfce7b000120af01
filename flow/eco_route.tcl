# Functional ECO, routing: the patch's nets routed with their antennas, the changed paths repaired on
# extracted wires, fill put back and the final extraction

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_settings.tcl
source $flow_dir/eco_common.tcl

load_stage 1_patch
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

# Nets that the patch touched: every net of a new cell, and every net that lost a pin in the sweep
set changes [open $build_dir/eco_patch_changes.txt]
set touched {}
set new_cells {}
foreach line [split [read $changes] "\n"] {
  lassign [split $line " "] kind name
  if {$kind eq "added"} {
    lappend new_cells $name
  } elseif {$kind eq "net"} {
    dict set touched $name 1
  }
}
close $changes
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# Route the named nets again, with antenna diodes on them
set ::rerouted {}
proc route_nets {names} {
  global build_dir
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set ::rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  global_route -start_incremental
  repair_antennas $::flow(diode_cell) {*}$::flow(antenna_options) -ratio_margin $::flow(antenna_margin)
  legalize_changed
  global_route -end_incremental
  detailed_route -output_drc $build_dir/2_route_drc.rpt -droute_time_limit $::flow(route_time_limit)
  set ::routed [cell_places]
  puts "eco: [llength $names] nets routed again, [dict size $::rerouted] in all"
}

set release_cells [lock_release_cells]
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The patch's own cells were legalized by the patch stage, so their places count as routed.
set ::routed [cell_places]
set patch_places $::routed
route_nets [dict keys $touched]

# Repair on extracted wires, in both modes
# The release's cells are held as they are, so repair sizes only the patch's cells and adds buffers, and no
# cell of the release moves. The release meets these margins everywhere, so only new paths are repaired.
# Estimates of the repair's own wires run short, so rounds go on until one changes nothing.
set patch_cells {}
foreach name $new_cells {
  dict set patch_cells $name 1
}
for {set round 1} {$round <= $::flow(eco_repair_rounds)} {incr round} {
  extract_corners 2_route_repair {ss tt ff ss_shift tt_shift ff_shift}
  puts "eco: repair round $round"
  report_scene_table
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_patch_electrical 0
  repair_timing -setup -skip_pin_swap -setup_margin $::flow(eco_setup_margin)
  repair_timing -hold -hold_margin $::flow(eco_hold_margin)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set repaired [changed_nets]
  puts "eco: repair round $round changed [dict size $repaired] nets"
  if {[dict size $repaired] == 0} break
  # Cells that repair adds are the patch's too, so later rounds may size them.
  foreach inst [$block getInsts] {
    if {![dict exists $::routed [$inst getName]]} {
      dict set patch_cells [$inst getName] 1
    }
  }
  route_nets [dict keys $repaired]
}

unlock_cells $release_cells

# Fill in the gaps that the patch opened
filler_placement $::flow(fill_cells)
global_connect
check_placement -verbose

# Extraction and reports
extract_corners 2_route {ss tt ff ss_shift tt_shift ff_shift}
sta::redirect_file_begin $build_dir/2_route_timing.rpt
puts [format "hold buffers: %.0f um2 in %.0f um2 of standard cells (%.2f%%)" [hold_buffer_area] [standard_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [standard_cell_area]}]]
report_scene_table
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
check_antennas -report_file $build_dir/2_route_antennas.rpt
set file [open $build_dir/eco_route_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $patch_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $file [$inst getName]
  }
}
close $file
set file [open $build_dir/eco_route_nets.txt w]
puts $file [join [lsort [dict keys $::rerouted]] "\n"]
close $file
puts "eco: [dict size $::rerouted] nets routed again in all"
save_stage 2_route
write_verilog $build_dir/2_route.v
