# Murter-RFT 112-lane speed grade sign-off limits, from the specification
# One cycle per pair-symbol, in release 1.0's outline and pins

kind = "block"
kit = "sky130hd"
cells = 86000                  # ceiling: twice the 43,000 of the 112-lane synthesis

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # power on met4 and met5

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports, referred to the clock at the block pin

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [2.0, 7.2]
against = "pin"

# No earliest change is given for tap_ack and tap_rdata, so it is taken as 0 ns
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [-0.3, 8.0]
against = "pin"

# No earliest change is given for the ring inputs, so it is taken as 0 ns
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# Throughput: one pair-symbol per clk_dsp cycle, about 8,700 cycles a pass (half of the
# 56-lane figure), and eight passes within 1 ms of burst end (83,333 cycles of 12 ns)

[[goal]]
figure = "bench_pass_cycles"
max = 8700

[[goal]]
figure = "bench_update_cycles"
max = 83333

# Seven 512x32 SRAMs of 683.1 x 416.54 um
[[goal]]
figure = "macro_area_um2"
min = 1991769

# Release 1.0's outline, so the speed grade fits the footprint that the chip has placed
[[goal]]
figure = "die_area_um2"
max = 5300000
