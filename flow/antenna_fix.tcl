# Antenna fix on the ECO layout
# Hold repair in the ECO puts in cells after its antenna buffers, which were chosen from sign-off's
# report of the routed stage, so a new long wire into a small hold buffer can break the side-area
# rule (run 30: one net on met3 at a hold buffer, ratio 3097 against at most 2774). Sign-off's
# antenna check of the ECO layout names those gates, each gets a buffer with a large input in front
# of it, and only the nets of the new and moved cells are routed again. Without a report of the ECO
# layout, or with no miss in it, the layout is saved as it was, routed and extracted again.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set ::eco_stage 9_fix

load_stage 8_eco
# The tree is built, so the clocks are propagated (run 31 read them ideal and reported -0.935 ns at ss)
set ::clock_tree_built 1
read_constraints
read_modes
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::routed [cell_places]
set sinks [antenna_sinks $::env(FLOW_ANTENNA_REPORT) 8_eco]
if {[llength $sinks]} {
  remove_fillers
  set ::routed [cell_places]
  insert_antenna_buffers $sinks antenna_fix_buffer
  route_again
  filler_placement $::flow(fill_cells)
  global_connect
  check_placement -verbose
}

# Extraction and reports
extract_corners 9_fix {ss tt ff ss_shift tt_shift ff_shift}
sta::redirect_file_begin $build_dir/9_fix_timing.rpt
puts [format "hold buffers: %.0f um2 in %.0f um2 of standard cells (%.2f%%)" [hold_buffer_area] [standard_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [standard_cell_area]}]]
report_scene_table
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
check_antennas -report_file $build_dir/9_fix_antennas.rpt
save_stage 9_fix
write_verilog $build_dir/9_fix.v
