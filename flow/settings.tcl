# Flow settings by stage

# Run
set ::flow(threads) 8
set ::flow(seed) 1

# Libraries
set ::flow(site) unithd
set ::flow(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set ::flow(tie_cell) sky130_fd_sc_hd__conb_1
# Cells that take a free site on each side at every legalization: the tie cell; o21ai_0, whose npc
# layer broke npc.2 beside a mirrored and2_0 (run 24) as it does beside the tie cell; and and2_0,
# which broke it beside a buf_1 (run 26)
set ::flow(padded_cells) {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}
set ::flow(sram_master) sky130_sram_2kbyte_1rw1r_32x512_8
set ::flow(dont_use) {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sedf*}

# Floorplan
set ::flow(utilization) 0.46
# Frozen core of release 1.0: a 2,812.78 x 1,881.36 um die with its margins, and its signal pins
set ::flow(core_width) 2792.66
set ::flow(core_height) 1860.48
set ::flow(die_margin) 10.0
set ::flow(outline_table) flow/outline.txt
set ::flow(macro_moves) flow/macro_moves.txt
set ::flow(channel) 60.0
set ::flow(tie_margin) 20.0
# met3 track pitch, and the flat SRAM origin that puts the tracks through the middle of its met3 pins
set ::flow(met3_pitch) 0.68
set ::flow(sram_met3_origin) 0.15
set ::flow(tap_distance) 14

# Power grid
set ::flow(rail_width) 0.48
set ::flow(met4_width) 1.6
set ::flow(met4_pitch) 150.0
set ::flow(met5_width) 1.6
set ::flow(met5_pitch) 100.0

# Routing layers
set ::flow(min_layer) met1
set ::flow(max_layer) met4

# Scan
set ::flow(scan_chains) 8
set ::flow(lockup_cell) sky130_fd_sc_hd__dlxtn_1
set ::flow(scan_en_buffer) sky130_fd_sc_hd__buf_8
set ::flow(scan_en_fanout) 24

# Placement
set ::flow(place_density) 0.60
set ::flow(place_padding) 1
# Region of the crossing registers: their area over this density, this many times wider than tall
set ::flow(crossing_cluster_density) 0.3
set ::flow(crossing_cluster_aspect) 2.0

# Spare cells
# Contents, reach and places of the clusters are in the plan table. Sites are chosen so that every
# target lies within the radius (um) of a cluster, 15 um inside the plan's 150 um reach, which leaves
# room for legalization and for the buffers, hold cells and diodes that later stages add. At 10 um
# inside it, a diode that routing put beside an east-edge pin stood 150.7 um from its cluster.
set ::flow(spare_plan) flow/spares.txt
set ::flow(spare_radius) 135.0
# A site this close (um) to an SRAM, a hard blockage or the core edge reaches only the edge radius.
set ::flow(spare_edge_margin) 20.0
set ::flow(spare_edge_radius) 120.0
# Targets are counted in bins of this size (um)
set ::flow(spare_bin) 10.0
# Candidate sites every step (um) along every few rows (four rows are 10.88 um)
set ::flow(spare_site_step) 20.0
set ::flow(spare_site_rows) 4
# A cluster at an SRAM's data pins stands this far out (um), past the 60 um soft strip
set ::flow(spare_face_offset) 70.0
# A clock gate or an SRAM face gets a cluster of its own unless one stands this much closer (um)
# than the plan's near distance. The tree builder put u_capture_gate 125 um from the nearest cluster
# where a margin of 40 um had judged one near enough to the middle of its clock pins.
set ::flow(spare_anchor_margin) 60.0
# A cluster is laid out in rows up to this wide (um) before legalization
set ::flow(spare_block_width) 18.0

# Clock trees
# clk_dsp reaches its registers at this insertion at ss (3.0 to 3.5 ns after the pin),
# and the other trees follow it through their root delay lines.
set ::flow(cts_cluster_sizes) {40 24 32 48 64}
# Slew aimed at the register clock pins at ss. Sign-off allows 150 ps at tt, and the builder's
# own aim (163 ps at ss) left 657 pins at up to 160 ps at tt.
set ::flow(clock_slew) 0.15
set ::flow(scan_clock_buffer) sky130_fd_sc_hd__clkbuf_4
set ::flow(clock_insertion) 3.30
set ::flow(delay_line_cells) {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16
}
set ::flow(delay_line_tolerance) 0.02
# clk_sym and clk_dsp arrivals of the two registers of a crossing path may differ this much
set ::flow(crossing_offset) 0.1
# Balanced on routed wires, the crossing branches spread 0.07 to 0.10 ns at ss (rounds 2 to 6 of the
# first layout on release 1.0's pins); a wider spread after a round's new routes is balanced again.
set ::flow(crossing_spread) 0.12
# A balancing round that narrows the spread by less than this (ns) settles the branches.
set ::flow(crossing_spread_gain) 0.02
# Crossing branches: leaf groups within this Manhattan radius (um) and fanout a clock, leaf cells by
# fanout, middle buffers over this many leaves, hub and root cells
set ::flow(crossing_leaf_radius) 50.0
set ::flow(crossing_leaf_fanout) 8
set ::flow(crossing_leaf_cells) {4 sky130_fd_sc_hd__clkbuf_2 8 sky130_fd_sc_hd__clkbuf_4}
set ::flow(crossing_middle_fanout) 4
set ::flow(crossing_middle_cell) sky130_fd_sc_hd__clkbuf_16
set ::flow(crossing_root_cell) sky130_fd_sc_hd__clkbuf_16
set ::flow(clock_mux_cell) sky130_fd_sc_hd__mux2_8
# Burst gates at the roots of clk_sym and clk_dsp, this far north of their muxes (um)
set ::flow(burst_gate_cell) sky130_fd_sc_hd__sdlclkp_4
set ::flow(burst_gate_offset) 8.0
# Crossing line cells sit this far north of the muxes (um), clear of the main lines
set ::flow(crossing_line_offset) 15.0
set ::flow(crossing_root_cells) {
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
}
set ::flow(crossing_balance_cells) {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
# The ECO trims the trees on extracted wires in rounds until clk_dsp is this close to its target.
# A round that changes no cell ends them; still changing after this many rounds stops the flow.
set ::flow(clock_insertion_tolerance) 0.05
set ::flow(eco_clock_rounds) 6
# Worst slew that a delay line trim may leave on the nets of the line, in ns (sign-off's limit is 0.5)
set ::flow(line_slew) 0.45

# Timing repair after the tree
set ::flow(setup_margin) 0.1
set ::flow(hold_margin) 0.1

# Routing
# Global-route capacity is cut most on met1, which the cell pins and rails crowd.
set ::flow(layer_adjustments) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set ::flow(diode_cell) sky130_fd_sc_hd__diode_2
# The router's antenna check reads side-area ratios three to eight times lower than sign-off's
# check, so repair starts at a tenth of the limit.
set ::flow(antenna_margin) 90
# Diodes only: the load gates that the repair may add otherwise leave open outputs, which end
# the reset ports' bounded paths.
set ::flow(antenna_options) {-diode_only}
# A long wire into a small gate breaks the side-area rule with any number of diodes. The ECO puts
# this buffer (input gate 0.74 um2, six times a dlygate4sd3_1's) in front of each such gate.
set ::flow(antenna_buffer) sky130_fd_sc_hd__buf_8
set ::flow(route_time_limit) 5400
set ::flow(fill_cells) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction rules of the kit, one set a corner
set ::flow(extraction_rules) [list \
  ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  tt $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
