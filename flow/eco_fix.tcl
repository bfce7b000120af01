# Functional ECO, last fixes on the routed patch: antenna buffers where sign-off's antenna check found a
# violation on the routed ECO, slew repair of the patch's nets, route, fill and the final extraction

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_settings.tcl
source $flow_dir/eco_common.tcl

load_stage 2_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_modes
remove_fillers

set ::routed [cell_places]

# Antenna buffers
# A long wire into a small gate breaks the side-area rule with any number of diodes, and the router's own
# check reads these ratios far lower than sign-off's. Each gate in sign-off's report gets a buffer with a
# large input in front of it, beside the gate.
set count 0
set report [open $::env(FLOW_ECO_ANTENNA)]
set sinks {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    set current $pin
  } elseif {[string match *VIOLATED* $line] && $current ni $sinks} {
    lappend sinks $current
  }
}
close $report
foreach name $sinks {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: antenna pin $name is not in the layout"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  insert_buffer -buffer_cell $::flow(antenna_buffer) -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_antenna_buffer_$count -net_name eco_antenna_buffer_${count}_net
  incr count
}
puts "eco: $count antenna buffers"

# Slew of the patch's nets, with the release's cells held, on the routed stage's parasitics
foreach corner {ss tt ff} {
  foreach scene [list $corner ${corner}_shift] {
    read_spef -corner $scene $build_dir/2_route_$corner.spef
  }
}
set patch_cells {}
set changes [open $build_dir/eco_patch_changes.txt]
foreach line [split [read $changes] "\n"] {
  lassign [split $line " "] kind name
  if {$kind eq "added"} {
    dict set patch_cells $name 1
  }
}
close $changes
set changes [open $build_dir/eco_route_cells.txt]
foreach name [split [string trim [read $changes]] "\n"] {
  dict set patch_cells $name 1
}
close $changes
set release_cells [lock_release_cells]
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair and route in rounds, until a round on extracted wires changes nothing
set rerouted {}
for {set round 1} {$round <= $::flow(eco_repair_rounds)} {incr round} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_patch_electrical $::flow(eco_slew_margin)
  repair_timing -setup -skip_pin_swap -setup_margin $::flow(eco_setup_margin)
  repair_timing -hold -hold_margin $::flow(eco_hold_margin)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set touched [changed_nets]
  # Repair can take the wires off a net that it tried and left as it was
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
    }
  }
  puts "eco: fix round $round changed [dict size $touched] nets"
  if {[dict size $touched] == 0} break
  foreach inst [$block getInsts] {
    if {![dict exists $::routed [$inst getName]]} {
      dict set patch_cells [$inst getName] 1
    }
  }
  legalize_changed
  global_route -start_incremental
  dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/3_fix_drc.rpt -droute_time_limit $::flow(route_time_limit)
  set ::routed [cell_places]
  extract_corners 3_fix_round {ss tt ff ss_shift tt_shift ff_shift}
}
puts "eco: [dict size $rerouted] nets routed again"
set file [open $build_dir/eco_fix_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file

unlock_cells $release_cells

filler_placement $::flow(fill_cells)
global_connect
check_placement -verbose

extract_corners 3_fix {ss tt ff ss_shift tt_shift ff_shift}
sta::redirect_file_begin $build_dir/3_fix_timing.rpt
puts [format "hold buffers: %.0f um2 in %.0f um2 of standard cells (%.2f%%)" [hold_buffer_area] [standard_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [standard_cell_area]}]]
report_scene_table
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
check_antennas -report_file $build_dir/3_fix_antennas.rpt
save_stage 3_fix
write_verilog $build_dir/3_fix.v
