# murter_rft scan shift mode

# scan_clk reaches every register through the clock muxes at the roots of the three trees
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: the clock muxes select scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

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

# Tester side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Scan ports
# scan_en is also every clock gate's test enable: at 1 (shift) every gate is open, at 0 (capture) each
# gate follows its functional enable. It stays free here so that both cases are timed, the gates'
# enable checks against scan_clk included.
# The tester changes scan_in and scan_en from 8 ns (20%) to 16 ns (40%) after the scan_clk edge,
# and strobes scan_out 16 ns (40%) before the next edge. The shift budgets count from the mean
# arrival of scan_clk at the registers, so once the tree is built they refer to the register
# clock pin nearest that mean.
source constraints/clock_reference.tcl
set scan_reference [clock_reference scan_clk]
set_input_delay {*}$scan_reference -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_reference -min 8.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_reference -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester with the same budget
set functional_inputs [get_ports {cap_valid cap_start cap_err[*] cap_tx[*] tap_ack tap_rdata[*] ring_in_ctrl[*] ring_in_data}]
set functional_outputs [get_ports {tap_req tap_we tap_addr[*] tap_wdata[*] ring_out_ctrl[*] ring_out_data}]
set_input_delay {*}$scan_reference -max 16.0 $functional_inputs
set_input_delay {*}$scan_reference -min 8.0 $functional_inputs
set_output_delay {*}$scan_reference -max 16.0 $functional_outputs
set_output_delay {*}$scan_reference -min 0.0 $functional_outputs

# Resets
# With the synchronizers bypassed the reset ports clear the registers directly, and the tester holds them
# high during shift. Bound them to half of scan_clk and drop hold, which a static pin never needs.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_sym_n rst_dsp_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_sym_n rst_dsp_n rst_ring_n}]
