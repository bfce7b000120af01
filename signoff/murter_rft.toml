# Sign-off configuration of the 56-lane layout
include = ["signoff/murter_rft.limits.toml", "signoff/murter_rft.common.toml"]
design = "design.json"

# The layout's build folder; -D flow=build/other judges another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/murter_rft.v"
def = "$flow/final/murter_rft.def"
gds = "$flow/final/murter_rft.gds"

# Release 1.2 stops the clocks between bursts, and the workload, which is mostly bursts, must cost no
# more than on the baseline layout of the same function with release 1.1's gates (run 20)
[[goal]]
figure = "power_mw"
max = 120.04

# The gate testbench: windows and short resets with both burst gates closed, each burst checked at the
# tap port. Its clock gate check binds into the gate wrapper, which the mutation check's reading of the
# RTL no longer holds, so sign-off runs the bench without it (make bench-gates runs it with the check).
[[extra_bench]]
top = "rft_gates_tb"
files = ["tb/rft_canceller_model.sv", "tb/rft_ring_master.sv", "tb/rft_gates_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=phases", "+test=short_resets", "+test=reset_mid_pass", "+test=ring_reset", "+test=slow_ack", "+test=passes_beats", "+test=lone_beats"]
