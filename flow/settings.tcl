# Flow settings by stage

# Run
set ::flow(threads) 8
set ::flow(seed) 1

# Libraries
set ::flow(site) unithd
set ::flow(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set ::flow(tie_cell) sky130_fd_sc_hd__conb_1
set ::flow(sram_master) sky130_sram_2kbyte_1rw1r_32x512_8
set ::flow(dont_use) {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sedf*}

# Floorplan
set ::flow(utilization) 0.46
set ::flow(aspect) 1.5
set ::flow(die_margin) 10.0
set ::flow(channel) 60.0
set ::flow(tie_margin) 20.0
set ::flow(sram_top_grid) 6.9
set ::flow(sram_top_offset) 0.8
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
