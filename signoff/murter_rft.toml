# Sign-off configuration of murter_rft: implementation paths and lists
include = "signoff/murter_rft.limits.toml"
design = "design.json"
patience = 3

# clk_sym and clk_dsp come from one PLL, rising edges aligned every 48 ns
related_clocks = [["clk_dsp", "clk_sym"]]

[files]
synth = "build/flow/synth/murter_rft.v"
def = "build/flow/final/murter_rft.def"
gds = "build/flow/final/murter_rft.gds"

[[mode]]
name = "func"
sdc = ["constraints/murter_rft.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murter_rft.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Neighbours drive and load every port like a mid-size buffer beside the pin
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# Scan shift is the project's own budget: 40% of scan_clk at each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [8.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"
