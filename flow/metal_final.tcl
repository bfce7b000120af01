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

# Paths of the change: into the new flops and the segment bits in functional mode, from the new flops,
# and along the spliced chains in shift
set spare_flops {}
set splice_pins {}
set file [open $::env(FLOW_CHANGE_LIST)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 3 || [string index $line 0] eq "#"} continue
  lassign $line inst pin net
  set inst [string trimleft $inst "\\"]
  if {[string match spare_*_flop_0 $inst] && $pin eq "Q"} {
    lappend spare_flops $inst
  } elseif {![string match spare_* $inst]} {
    lappend splice_pins $inst/$pin
  }
}
close $file
sta::redirect_file_begin $build_dir/12_metal_changed_paths.rpt
set_mode func
foreach inst $spare_flops {
  report_checks -to [get_pins $inst/D] -path_delay min_max -format end -digits 3
  report_checks -from [get_pins $inst/CLK] -path_delay min_max -format end -digits 3
}
foreach pin $splice_pins {
  if {[string match */D $pin]} {
    report_checks -to [get_pins $pin] -path_delay min_max -format end -digits 3
  }
}
set_mode shift
foreach inst $spare_flops {
  report_checks -to [get_pins $inst/SCD] -path_delay min_max -format end -digits 3
}
foreach pin $splice_pins {
  if {[string match */SCD $pin]} {
    report_checks -to [get_pins $pin] -path_delay min_max -format end -digits 3
  }
}
set_mode func
sta::redirect_file_end

check_antennas -report_file $build_dir/12_metal_antennas.rpt
save_stage 12_metal
write_verilog $build_dir/12_metal.v
