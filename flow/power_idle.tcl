# Power of a saved stage over the bench's idle stretch between two bursts

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_REPORT_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}

# Activity of the idle stretch
# The dump holds the nets of the flat netlist, so each net's activity goes to every pin on it.
read_vcd -scope murter_rft_tb/dut -nets $::env(FLOW_POWER_VCD)
report_activity_annotation

foreach corner $corners {
  report_power -corner $corner -digits 4
  report_power -corner $corner -instances [get_cells -filter "ref_name == $::flow(sram_master)"] -digits 4
}
