# Sign-off settings of both lane counts. Each configuration includes its own limits beside this file.
patience = 3

# clk_sym and clk_dsp come from one PLL, rising edges aligned every 48 ns
related_clocks = [["clk_dsp", "clk_sym"]]

[[mode]]
name = "func"
sdc = ["constraints/murter_rft.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murter_rft.shift.sdc"]

# The flow's own views: corner Liberty scaled from the kit's typical one, and a LEF copy with
# antenna gate area on the inputs (scripts/derive_sram_views.py)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { ss_100C_1v60 = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", tt_025C_1v80 = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib", ff_n40C_1v95 = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }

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

# The macro asks 0.04 ns at its address and mask pins, which no cell of the kit meets at any load.
# The SDC holds them to the block-wide 0.5 ns, which a buf_4 beside the macro meets at ss.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/wmask0", "*.u_macro/addr1"]
reason = "the macro's 0.04 ns limit on addr0, wmask0 and addr1 is below any driver of the kit; the SDC's 0.5 ns holds them"

# The chip grid meets ours at the met5 strap ends on the west and east edges.
# Feed points written by scripts/power_sources.py from the final DEF.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sources.VPWR = [
  ["met5", 0.80, 38.27],
  ["met5", 2811.98, 38.27],
  ["met5", 0.80, 138.27],
  ["met5", 2811.98, 138.27],
  ["met5", 0.80, 238.27],
  ["met5", 2811.98, 238.27],
  ["met5", 0.80, 338.27],
  ["met5", 2811.98, 338.27],
  ["met5", 0.80, 438.27],
  ["met5", 2811.98, 438.27],
  ["met5", 0.80, 538.27],
  ["met5", 2811.98, 538.27],
  ["met5", 0.80, 638.27],
  ["met5", 2811.98, 638.27],
  ["met5", 0.80, 738.27],
  ["met5", 2811.98, 738.27],
  ["met5", 0.80, 838.27],
  ["met5", 2811.98, 838.27],
  ["met5", 0.80, 938.27],
  ["met5", 2811.98, 938.27],
  ["met5", 0.80, 1038.27],
  ["met5", 2811.98, 1038.27],
  ["met5", 0.80, 1138.27],
  ["met5", 2811.98, 1138.27],
  ["met5", 0.80, 1238.27],
  ["met5", 2811.98, 1238.27],
  ["met5", 0.80, 1338.27],
  ["met5", 2811.98, 1338.27],
  ["met5", 0.80, 1438.27],
  ["met5", 2811.98, 1438.27],
  ["met5", 0.80, 1538.27],
  ["met5", 2811.98, 1538.27],
  ["met5", 0.80, 1638.27],
  ["met5", 2811.98, 1638.27],
  ["met5", 0.80, 1738.27],
  ["met5", 2811.98, 1738.27],
  ["met5", 0.80, 1838.27],
  ["met5", 2811.98, 1838.27],
]
sources.VGND = [
  ["met5", 0.80, 34.87],
  ["met5", 2811.98, 34.87],
  ["met5", 0.80, 134.87],
  ["met5", 2811.98, 134.87],
  ["met5", 0.80, 234.87],
  ["met5", 2811.98, 234.87],
  ["met5", 0.80, 334.87],
  ["met5", 2811.98, 334.87],
  ["met5", 0.80, 434.87],
  ["met5", 2811.98, 434.87],
  ["met5", 0.80, 534.87],
  ["met5", 2811.98, 534.87],
  ["met5", 0.80, 634.87],
  ["met5", 2811.98, 634.87],
  ["met5", 0.80, 734.87],
  ["met5", 2811.98, 734.87],
  ["met5", 0.80, 834.87],
  ["met5", 2811.98, 834.87],
  ["met5", 0.80, 934.87],
  ["met5", 2811.98, 934.87],
  ["met5", 0.80, 1034.87],
  ["met5", 2811.98, 1034.87],
  ["met5", 0.80, 1134.87],
  ["met5", 2811.98, 1134.87],
  ["met5", 0.80, 1234.87],
  ["met5", 2811.98, 1234.87],
  ["met5", 0.80, 1334.87],
  ["met5", 2811.98, 1334.87],
  ["met5", 0.80, 1434.87],
  ["met5", 2811.98, 1434.87],
  ["met5", 0.80, 1534.87],
  ["met5", 2811.98, 1534.87],
  ["met5", 0.80, 1634.87],
  ["met5", 2811.98, 1634.87],
  ["met5", 0.80, 1734.87],
  ["met5", 2811.98, 1734.87],
  ["met5", 0.80, 1834.87],
  ["met5", 2811.98, 1834.87],
]

# Scan: lockup latches between trees, and the chains added by the layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Ring status into clk_ring, each bit through its own two-flop chain
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.window_count", "u_capture.lost_count", "u_capture.burst_count"]
reason = "Gray counters of clk_sym, so a capture sees a count at most one step old"

[[crossing]]
scheme = "synchroniser"
from = ["u_writeback.busy", "u_capture.tag_toggle", "u_capture.tag_live", "u_engine.cfg_req"]
reason = "single level bits: busy, the tag toggle and live flag, and the configuration request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack"]
reason = "acknowledge of the configuration handshake into clk_dsp"

# Held words taken when a synchronized toggle or acknowledge says they are stable
[[crossing]]
scheme = "qualified"
from = ["u_capture.tag_index", "u_capture.tag_lost"]
reason = "the tag is held in clk_sym and loaded into the ring when the synchronized tag toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_step", "u_ring.cfg_passes", "u_ring.cfg_next_step"]
reason = "the configuration copy is held from the request until it falls, and clk_dsp takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_capture.tag_cause"]
reason = "the loss cause is held in clk_sym with the tag and loaded into the ring when the synchronized tag toggle changes"

# The reset-state chains (u_sync_sym_reset, u_sync_dsp_reset_sym, u_sync_dsp_reset, u_sync_sym_reset_dsp)
# take a synchronized reset of clk_sym or clk_dsp, which are related and timed together, so in func
# they are timed paths and need no entry. In shift the bypass makes them reset-port paths (below).

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_sym_n", "rst_dsp_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_sym_n", "rst_dsp_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift the synchronizers are bypassed and the ports clear the registers directly; the tester holds them high while the chains shift"

# Synthesis rebuilds the lanes' product and correlation selects and the first adder tree level across
# their registers, which the register-by-register comparison with the RTL can't follow. The equivalence
# checker proves the synthesized netlist equal to the RTL (make equiv-synth), and sign-off's equiv
# check proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_engine.lane_group*", "u_engine.tree*"]
reason = "synthesis moves the lanes' product and correlation selects and the adder tree's first level across their registers; the equivalence checker proves the synthesized netlist equal to the RTL, and the equiv check the final netlist equal to it"
