# Synthesis of murter_rft (gatesyn script)
# Inputs come from the environment, set by tools/tools.mk.

set thread_count $env(SYNTH_THREADS)
set out_dir $env(SYNTH_OUT_DIR)

# Libraries: standard cells first, since the first library sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Scan flops and lockup latches are placed by the scan step, never by synthesis.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlx*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count $thread_count

# Keep every register of the RTL, so the sign-off register trace can follow it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach define $env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)
read_sdc $env(SYNTH_SDC)

synthesize -seed 0

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
write_netlist -flat $env(SYNTH_NETLIST)
