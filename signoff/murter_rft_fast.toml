# Sign-off configuration of the 112-lane speed grade
include = ["signoff/murter_rft_fast.limits.toml", "signoff/murter_rft.common.toml"]
design = "design_fast.json"

# The layout's build folder; -D flow=build/other judges another run of the flow
[vars]
flow = "build/fast"

[files]
synth = "$flow/synth/murter_rft.v"
def = "$flow/final/murter_rft.def"
gds = "$flow/final/murter_rft.gds"

# The gate testbench: windows, short resets and lone beats with both burst gates closed, each burst
# checked at the tap port. Its clock gate check binds into the gate wrappers by hierarchical names,
# which sign-off's benches may not use, so it runs only in make bench-gates.
[[extra_bench]]
top = "rft_gates_tb"
files = ["tb/rft_canceller_model.sv", "tb/rft_ring_master.sv", "tb/rft_gates_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=phases", "+test=short_resets", "+test=reset_mid_pass", "+test=ring_reset", "+test=slow_ack", "+test=passes_beats", "+test=lone_beats"]

# The loss cause bench: every cause, the causes that meet on one edge, the resets in mid-window, and at
# every ring capture the tag fields and the cause of one and the same window. Its expected codes come
# from the reference model's table (tests/cases/cause_table.hex).
[[extra_bench]]
top = "rft_cause_tb"
files = ["tb/rft_canceller_model.sv", "tb/rft_ring_master.sv", "tb/rft_cause_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=complete", "+test=gap", "+test=early", "+test=busy", "+test=dsp_reset", "+test=reset_meets", "+test=close_ends", "+test=reset_sym", "+test=reset_dsp", "+test=reset_ring"]

# The meetings bench: rst_dsp_n on the 1,024th beat, rst_dsp_n with a start beat and a cap_start after an
# abandoned burst, each swept edge by edge against the interface's rules, a power-up from all ones and
# the short sweep of rst_dsp_n pulses under a clk_dsp cycle (the full sweeps run in make bench-meet)
[[extra_bench]]
top = "rft_meet_tb"
files = ["tb/rft_canceller_model.sv", "tb/rft_ring_master.sv", "tb/rft_meet_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_last_beat", "+test=reset_start", "+test=start_after_abandon",
            "+test=power_up +verilator+rand+reset+1", "+test=dsp_pulse +short"]
