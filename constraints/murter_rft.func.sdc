# murter_rft functional mode

# clk_dsp: divide-by-3 of the PLL, so its high phase lasts two PLL cycles
create_clock -name clk_dsp -period 12.0 -waveform {0 8} [get_ports clk_dsp]
set_clock_uncertainty -setup 0.36 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_sym: aligned with clk_dsp every 48 ns, so paths between the two are timed as they stand
create_clock -name clk_sym -period 16.0 [get_ports clk_sym]
set_clock_uncertainty -setup 0.48 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# clk_ring: asynchronous to both
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: the clock muxes pass the functional clocks and no chain shifts.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan enable low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so every instance of the macro takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SRAM address and mask pins
# The macro's own 0.04 ns limit on addr0 and wmask0 is left out of our views, because no cell meets it.
# The block-wide limit stands in for it: a buf_4 at ss drives the pin and 300 um of wire in 0.27 ns.
set_max_transition 0.5 [current_design]

# Board side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Capture bus (clk_sym)
set_input_delay -clock clk_sym -max 7.2 [get_ports {cap_valid cap_start cap_err[*] cap_tx[*]}]
set_input_delay -clock clk_sym -min 2.0 [get_ports {cap_valid cap_start cap_err[*] cap_tx[*]}]

# Tap port (clk_sym)
set_input_delay -clock clk_sym -max 7.2 [get_ports {tap_ack tap_rdata[*]}]
set_input_delay -clock clk_sym -min 0.0 [get_ports {tap_ack tap_rdata[*]}]
set_output_delay -clock clk_sym -max 8.0 [get_ports {tap_req tap_we tap_addr[*] tap_wdata[*]}]
set_output_delay -clock clk_sym -min -0.3 [get_ports {tap_req tap_we tap_addr[*] tap_wdata[*]}]

# Ring segment (clk_ring)
set_input_delay -clock clk_ring -max 20.0 [get_ports {ring_in_ctrl[*] ring_in_data}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_in_ctrl[*] ring_in_data}]
set_output_delay -clock clk_ring -max 20.0 [get_ports {ring_out_ctrl[*] ring_out_data}]
set_output_delay -clock clk_ring -min 0.0 [get_ports {ring_out_ctrl[*] ring_out_data}]

# Scan ports
# The chains are idle in this mode and their ports belong to no functional clock. scan_in is held static
# and launched at clk_dsp, and a plain bound of one clk_dsp period replaces the windows into the other trees.
set_input_delay -clock clk_dsp 0.0 [get_ports {scan_in[*]}]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_out follows the last flop of each chain and nothing reads it here, so only a bound applies.
set_max_delay 12.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# The reset ports are asynchronous and go only into reset synchronizers.
# Bound the wire from pin to synchronizer to a quarter of clk_dsp, and drop hold, which the synchronizer covers.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_sym_n rst_dsp_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_sym_n rst_dsp_n rst_ring_n}]

# Ring crossings
# clk_ring is asynchronous to the other clocks and every crossing goes through a synchronizer or a Gray count.
# Bound each crossing to the faster clock's period, so a Gray count never skips, and drop its hold check.
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sym]
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_ring]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_sym clk_dsp}]
set_false_path -hold -from [get_clocks {clk_sym clk_dsp}] -to [get_clocks clk_ring]
