# Clock arrivals of a saved stage in one mode, read from its SDC alone

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl

set stage $::env(FLOW_REPORT_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints
if {[file exists $build_dir/${stage}_ss.spef]} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# Arrivals without derates, at ss, the latest corner
unset_timing_derate
report_clock_arrivals $build_dir/${stage}_clocks_$::env(FLOW_REPORT_MODE).rpt
if {$::env(FLOW_REPORT_MODE) eq "func"} {
  crossing_summary $stage
}
