# Hand-off views of the final layout for one corner: timing model, and the abstract LEF once

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNERS)
set lib [dict get $corner_libs $corner]
set out $::env(FLOW_HANDOFF)

read_db $::env(FLOW_FINAL_ODB)
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner $::env(FLOW_FINAL_SPEF)

# The view's arcs start at the clock pin itself: the SDC given here has no driving cells,
# which would otherwise be counted into every arc.
write_timing_model -corner $corner -library_name murter_rft_$lib -cell_name murter_rft $out/murter_rft_$lib.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/murter_rft.lef
}
