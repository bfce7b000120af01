# Routing: global route with repair and antenna diodes, then detailed route, fill and the final files

source [file join [file dirname [info script]] setup.tcl]

proc route_layers {} {
  set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
  foreach {layer adjustment} $::flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

if {$::env(FLOW_STEP) eq "groute"} {
  load_stage 5_cts
  set ::clock_tree_built 1
  read_modes
  route_layers

  # Global route
  global_route -congestion_report_file $build_dir/6_groute_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # Repair on routed estimates
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -skip_pin_swap -setup_margin $::flow(setup_margin)
  repair_timing -hold -hold_margin $::flow(hold_margin)
  set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/6_groute_congestion_repair.rpt

  # Antennas
  # The SRAM view carries gate area on its inputs, so nets into the macros are judged too.
  global_route -start_incremental
  repair_antennas $::flow(diode_cell) {*}$::flow(antenna_options) -ratio_margin $::flow(antenna_margin)
  detailed_placement
  global_route -end_incremental
  check_antennas -report_file $build_dir/6_groute_antennas.rpt

  # Reports
  estimate_parasitics -global_routing
  sta::redirect_file_begin $build_dir/6_groute_timing.rpt
  report_scene_table
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  sta::redirect_file_end
  save_stage 6_groute
}

if {$::env(FLOW_STEP) eq "route"} {
  load_stage 6_groute
  set ::clock_tree_built 1
  read_modes
  route_layers
  global_route

  # Detailed route
  detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_time_limit $::flow(route_time_limit)

  # Fill
  filler_placement $::flow(fill_cells)
  global_connect
  check_placement -verbose

  # Extraction at each corner's rules
  foreach {corner rules} $::flow(extraction_rules) {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/7_route_$corner.spef
  }
  foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/7_route_$corner.spef
    read_spef -corner ${corner}_shift $build_dir/7_route_$corner.spef
  }

  # Reports
  sta::redirect_file_begin $build_dir/7_route_timing.rpt
  puts [format "hold buffers: %.0f um2 in %.0f um2 of standard cells (%.2f%%)" [hold_buffer_area] [standard_cell_area] \
    [expr {100.0 * [hold_buffer_area] / [standard_cell_area]}]]
  report_scene_table
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -digits 3 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  sta::redirect_file_end
  check_antennas -report_file $build_dir/7_route_antennas.rpt
  save_stage 7_route
  write_verilog $build_dir/7_route.v
}
