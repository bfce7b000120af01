Run 02: first routed layout and first full sign-off
===================================================

The whole flow ran from synthesis to detailed route on the RTL of that day (the
engine before its accumulator rework), and the routed layout went through the
first full sign-off run (26 minutes).

Global route met its capacity after two extra passes, and detailed route ended
clean::

   [INFO GRT-9038] Overflow of the first routes: 2044 tracks on 1587 gcell edges, 1069 edges short of tracks.
   [INFO GRT-9011] Tightest area (1421.4, 621.0) (1449.0, 648.6) um: 80% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off passed slack (setup +0.530 ns, hold +0.088 ns), clocks, sdc,
constrained, exceptions, routing, grid, power (114.8 mW), IR drop (1.16%), DRC
and LVS. It failed these, each for its own cause:

* antenna, 54 nets over the met3 and met4 side-area limits, while the router's
  own check found none. The router reads those ratios three to eight times
  lower than sign-off (tools README).
* electrical, three ports (ring_in_data, scan_clk, scan_in[0]) with no buffer
  before their logic.
* crossings, the entry for the reset-state chains matched nothing, because in
  func those paths are timed between the related clocks.
* rtl, since the RTL had moved on after this synthesis. The bench failures
  (reset_dsp, collisions) were the RTL's and not the layout's.
* lock, the shift port budget sets ``against``, which only a locked file may.

The clock report showed the price of estimates against extracted wires. The
trees moved by up to 0.2 ns once routed::

   dsp   tree  8251 registers  mean arrival 3.288 ns  spread 0.451 ns (ss, no derate)
   sym   tree   465 registers  mean arrival 3.038 ns  spread 0.066 ns (ss, no derate)
   largest capture minus launch arrival on a crossing path: -0.237 ns, u_reset_sync_dsp.stage[1]$_DFF_PN0_/CLK to u_sync_dsp_reset_sym.first_stage$_DFF_P_/CLK

Fixes followed in runs 03 to 07: the ECO stage for the trees, input buffers,
and the antenna work.
