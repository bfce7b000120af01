# Sign-off configuration of release 1.4: the metal-only change on release 1.3's final layout
include = "signoff/murter_rft.shared.toml"
name = "murter_rft-metal"
# Sources, testbench and model are the patched copy that make eco-sources writes
design = "build/eco/design.json"

[vars]
flow = "build/eco/flow"
base = "build/flow/final/murter_rft.def"

[files]
synth = "$flow/synth/murter_rft.v"
def = "$flow/final/murter_rft.def"
gds = "$flow/final/murter_rft.gds"

# Release 1.3's final layout is the start. Only mcon and met1 to met3 with their vias may change: met4
# and met5 with via4 are held, and every cell stays where it is.
[frozen]
start = "$base"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["met4", "via4", "met5"]
reason = "release 1.4 is made in metal only, by rewiring spare cells of release 1.3's layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change list moves pins of 73 nets: 34 new and 39 of release 1.3
[[goal]]
figure = "nets_rerouted"
max = 73

# The loss cause travels with the tag
[[crossing]]
scheme = "qualified"
from = ["u_capture.tag_cause"]
reason = "the loss cause is held in clk_sym with the tag and loaded into the ring when the synchronized tag toggle changes"

# The gate testbench of the copy. Its lone_beats run checks the taps and status after lone beats here;
# its clock gate check, which fails mutants 1 and 24, binds into the gate wrappers and can't come along.
[[extra_bench]]
top = "rft_gates_tb"
files = ["build/eco/src/tb/rft_canceller_model.sv", "build/eco/src/tb/rft_ring_master.sv", "build/eco/src/tb/rft_gates_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=phases", "+test=short_resets", "+test=reset_mid_pass", "+test=ring_reset", "+test=slow_ack", "+test=passes_beats", "+test=lone_beats"]

# The loss cause bench: every cause, the causes that meet on one edge, the resets in mid-window, and at
# every ring capture the tag fields and the cause of one and the same window. Its expected codes come
# from the reference model's table (tests/cases/cause_table.hex).
[[extra_bench]]
top = "rft_cause_tb"
files = ["build/eco/src/tb/rft_canceller_model.sv", "build/eco/src/tb/rft_ring_master.sv", "build/eco/src/tb/rft_cause_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=complete", "+test=gap", "+test=early", "+test=busy", "+test=dsp_reset", "+test=reset_meets", "+test=close_ends", "+test=reset_sym", "+test=reset_dsp", "+test=reset_ring"]
