# Design set-up shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(FLOW_BUILD)
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sc_lib $pdk_ref/sky130_fd_sc_hd/lib
set views $::env(FLOW_VIEWS)
set_thread_count $::flow(threads)

# Corners
define_corners ss tt ff
read_liberty -corner ss $sc_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $views/$::flow(sram_master)_ss_100C_1v60.lib
read_liberty -corner tt $sc_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner tt $views/$::flow(sram_master)_tt_025C_1v80.lib
read_liberty -corner ff $sc_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $views/$::flow(sram_master)_ff_n40C_1v95.lib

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

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_BUILD)/layer_rc.tcl
  set_dont_use $::flow(dont_use)
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
