# Metal-only change, last step: the spliced layout extracted, timed and saved as the final stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set ::eco_stage 12_metal

read_physical
read_def $build_dir/12_metal_spliced.def
set ::clock_tree_built 1
read_constraints
read_modes

# Extraction and reports
extract_corners 12_metal {ss tt ff ss_shift tt_shift ff_shift}
sta::redirect_file_begin $build_dir/12_metal_timing.rpt
puts [format "hold buffers: %.0f um2 in %.0f um2 of standard cells (%.2f%%)" [hold_buffer_area] [standard_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [standard_cell_area]}]]
report_scene_table
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

# The new cells' paths
sta::redirect_file_begin $build_dir/12_metal_changed_paths.rpt
foreach mode {func shift} {
  set_mode $mode
  foreach pin [get_pins -quiet {spare_*_flop_0/D spare_*_flop_0/SCD u_ring.shift_register[66]$_DFFE_PP0P_/D u_ring.shift_register[67]$_DFFE_PP0P_/D}] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
    report_checks -to $pin -path_delay min_max -format end -digits 3
  }
}
set_mode func
sta::redirect_file_end

check_antennas -report_file $build_dir/12_metal_antennas.rpt
save_stage 12_metal
write_verilog $build_dir/12_metal.v
