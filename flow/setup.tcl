# Design set-up shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(FLOW_BUILD)
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sc_lib $pdk_ref/sky130_fd_sc_hd/lib
set views $::env(FLOW_VIEWS)
set_thread_count $::flow(threads)

# Corners
# A timing view is written with one corner loaded (FLOW_CORNERS), since a view written
# with several takes the slow corner's clock-to-output at the fast one.
set corner_libs {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss tt ff}}]
define_corners {*}$corners
foreach corner $corners {
  set lib [dict get $corner_libs $corner]
  read_liberty -corner $corner $sc_lib/sky130_fd_sc_hd__$lib.lib
  read_liberty -corner $corner $views/$::flow(sram_master)_$lib.lib
}

proc read_physical {} {
  global pdk_ref views
  read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  read_lef $views/$::flow(sram_master).lef
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

# Wire values of the loaded corners
proc read_layer_rc {} {
  set rc [open $::env(FLOW_BUILD)/layer_rc.tcl]
  foreach line [split [read $rc] "\n"] {
    if {[regexp -- {-corner (\S+)} $line -> corner] && $corner in $::corners} {
      eval $line
    }
  }
  close $rc
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  read_layer_rc
  set_dont_use $::flow(dont_use)
}

# Both modes after the tree: func in the three corner scenes, shift in three scenes of its own
proc read_modes {} {
  global sc_lib views
  set_mode func
  read_sdc $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
  foreach {corner lib} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
    define_scene ${corner}_shift -mode shift \
      -liberty [list sky130_fd_sc_hd__$lib $::flow(sram_master)_$lib]
  }
  set_mode func
  set rc [open $::env(FLOW_BUILD)/layer_rc.tcl]
  set text [read $rc]
  close $rc
  eval $text
  eval [regsub -all -- {-corner (ss|tt|ff)} $text {-corner \1_shift}]
  set_dont_use $::flow(dont_use)
}

# Electrical repair in both modes
# A net held by case analysis carries no transition in the timer, so the scan_mode tree (every
# clock gate's test enable and the reset bypass) would keep any slew. It is repaired with scan_mode
# free, and each mode's SDC value is set again.
proc repair_electrical {} {
  set port [get_ports scan_mode]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $port
  }
  repair_design -case_ports
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value $port
  }
  set_mode func
}

# Worst slack of one scene, late or early
proc scene_slack {scene kind} {
  set paths [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Total negative slack of one scene, one path for each endpoint
proc scene_tns {scene kind} {
  set total 0.0
  foreach path [find_timing_paths -scenes $scene -path_delay $kind -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format %.3f $total]
}

# Worst and total slack of every scene, both modes
proc report_scene_table {} {
  puts "scene      setup WNS  setup TNS  hold WNS  hold TNS (ns)"
  foreach scene {ss tt ff ss_shift tt_shift ff_shift} {
    puts [format "%-9s %10s %10s %9s %9s" $scene [scene_slack $scene max] [scene_tns $scene max] \
      [scene_slack $scene min] [scene_tns $scene min]]
  }
}

# Standard-cell area without taps and fill
proc standard_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}

# Area of the hold buffers that timing repair names hold*
proc hold_buffer_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
