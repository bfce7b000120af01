# Clock trees, root delay lines, timing repair in both modes, detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl

load_stage 4_detail
read_constraints
estimate_parasitics -placement

# Trees
# The clock muxes stay by the clock pins, so that scan_clk reaches all three at once in shift mode.
# The muxes take the strongest size, so that the wires after them, which every repair routes again,
# move the trees little.
foreach name {dsp sym ring} {
  replace_cell [get_cells [[clock_mux $name] getName]] $::flow(clock_mux_cell)
}

# Burst gates
# Each burst gate roots the gated tree of its domain, so it takes the strongest gate cell and
# stands beside its mux, north of it, where the root delay line will join the two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {dsp sym} {
  set gate [$block findInst "u_burst_gate_${name}.u_cell"]
  if {$gate eq "NULL"} {
    error "no burst gate u_burst_gate_${name}.u_cell"
  }
  replace_cell [get_cells [$gate getName]] $::flow(burst_gate_cell)
  set mux_box [[clock_mux $name] getBBox]
  $gate setLocation [$mux_box xMin] [expr {[$mux_box yMin] + int($::flow(burst_gate_offset) * $dbu)}]
  $gate setPlacementStatus PLACED
}
set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1
detailed_placement
foreach name {dsp sym ring} {
  [clock_mux $name] setPlacementStatus LOCKED
}
foreach name {dsp sym} {
  [$block findInst "u_burst_gate_${name}.u_cell"] setPlacementStatus LOCKED
}

# scan_clk is no clock in the func SDC, so neither the input buffers nor the tree builder give
# its pin a buffer. One clock buffer at the pin drives the three muxes.
set scan_clock [[[ord::get_db_block] findBTerm scan_clk] getNet]
insert_buffer -buffer_cell $::flow(scan_clock_buffer) -net [$scan_clock getName] \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# The builder's latency moves by up to 0.6 ns from one placement to the next, and the delay lines
# can only add to it. Each cluster size of the list is tried and taken back, and the one whose
# slowest tree comes soonest is built. A second tree over a first one does not come out the same,
# so every try starts from the placed design.
proc slowest_tree {} {
  set slowest 0.0
  foreach root {dsp sym ring} {
    set slowest [expr {max($slowest, [mean_arrival [tree_clock_pins $root]])}]
  }
  return $slowest
}

set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1
unset_timing_derate
set best_size ""
foreach size $::flow(cts_cluster_sizes) {
  begin_trial
  clock_tree_synthesis -apply_ndr none -no_gate_clones -max_slew $::flow(clock_slew) -sink_clustering_size $size
  estimate_parasitics -placement
  set slowest [slowest_tree]
  end_trial -undo
  puts [format "clock: cluster size %d, slowest tree %.3f ns" $size $slowest]
  if {$best_size eq "" || $slowest < $best_slowest} {
    set best_size $size
    set best_slowest $slowest
  }
}
unset_timing_derate
clock_tree_synthesis -apply_ndr none -no_gate_clones -max_slew $::flow(clock_slew) -sink_clustering_size $best_size
estimate_parasitics -placement
puts [format "clock: trees built with cluster size %d" $best_size]

# Crossing branches
# The registers of the clk_sym/clk_dsp crossings leave the built trees for mirrored branches of their
# own (build_crossing_branches in clocks.tcl), so that both ends of a pair are clocked alike.
unset_timing_derate
build_crossing_branches
estimate_parasitics -placement
balance_crossing_branches

# Root delay lines
# Every tree gets a line of delay cells right after its clock mux, so that all three reach their
# registers at the same insertion at ss (size_delay_line in clocks.tcl). clk_dsp sets the insertion,
# and clk_sym, clk_ring and the crossing branches follow its mean.
# Measurements go without derates; the SDC is read again after the lines are in.
set dsp_pins [main_tree_pins dsp]
set sym_pins [main_tree_pins sym]
set ring_pins [tree_clock_pins ring]
foreach {root pins} [list dsp $dsp_pins sym $sym_pins ring $ring_pins crossing [crossing_branch_pins]] {
  puts [format "clock: %s built tree, %d registers, mean arrival %.3f ns, spread %.3f ns" $root [llength $pins] \
    [mean_arrival $pins] [spread $pins]]
}
size_delay_line dsp $dsp_pins $::flow(clock_insertion)
size_delay_line sym $sym_pins [mean_arrival $dsp_pins]
size_delay_line ring $ring_pins [mean_arrival $dsp_pins]
size_crossing_lines [mean_arrival $dsp_pins]
even_crossing_roots
protect_crossing_branches
crossing_summary clock

# Constraints with propagated clocks, both modes
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Repair
repair_electrical
repair_timing -setup -skip_pin_swap -setup_margin $::flow(setup_margin)
set area_setup [standard_cell_area]
repair_timing -hold -hold_margin $::flow(hold_margin)
set area_hold [standard_cell_area]
puts [format "cts: hold repair added %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [expr {$area_hold - $area_setup}] [expr {100.0 * ($area_hold - $area_setup) / $area_setup}] $area_setup]

# Legal placement
set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
sta::redirect_file_begin $build_dir/5_cts_timing.rpt
puts [format "hold repair: %.0f um2 added to %.0f um2 of standard cells (%.2f%%)" \
  [expr {$area_hold - $area_setup}] $area_setup [expr {100.0 * ($area_hold - $area_setup) / $area_setup}]]
report_scene_table
foreach corner {ss tt ff} {
  puts "== clock latency at $corner"
  report_clock_latency -corner $corner -digits 3
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

save_stage 5_cts
