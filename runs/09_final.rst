Run 09: final layout
====================

This is the layout of the hand-off and of the last full sign-off run, built by
``make final`` in its own build folder from the committed RTL, with sign-off's
antenna report of the routed stage kept by ``make signoff-spef`` for the ECO.
The trees were built with cluster size 40, the fastest of the five trials, and
aim at 150 ps of clock slew. The scan chains keep their lockup latches off
synchronizer first stages, which the previous build of this run (same RTL)
failed in sign-off's crossing check::

   fail synchroniser/u_capture.window_count: ... stage 1 of 2 (u_ring.u_sync_counts.first_stage[17]) must feed
   one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, u_ring.u_sync_counts.data_out[17]

Flow figures on its own extraction:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ns)
     - hold WNS (ns)
   * - func ss / tt / ff
     - +0.810 / +2.279 / +2.541
     - +0.628 / +0.293 / +0.158
   * - shift ss / tt / ff
     - +12.257 / +17.066 / +18.008
     - +0.628 / +0.293 / +0.158

TNS is 0 in every scene. Global route met its capacity (2,256 tracks over in
the first routes, 84% at the tightest place), and detailed route ended with no
violation. Hold buffers take 6,758 um2, 1.22% of 553,371 um2 of standard
cells. The ECO put 28 antenna buffers in front of gates that sign-off had
named, and needed two clock rounds::

   eco: round 1, clk_dsp -0.036 ns off target, worst crossing pair 0.207 ns apart
   eco: sym line sky130_fd_sc_hd__clkdlybuf4s18_1, mean arrival off target by 0.123 ns, now -0.006 ns
   eco: round 2, clk_dsp -0.036 ns off target, worst crossing pair 0.081 ns apart

Clock trees at ss without derates (doc, Clock trees): clk_dsp 3.286 ns, clk_sym
3.192 ns and clk_ring 3.258 ns in func, spreads 0.320, 0.102 and 0.026 ns, the
worst crossing pair 0.080 ns, and all registers within 0.459 ns in shift.

Sign-off
--------

The full run (26 minutes, with ``-D flow=`` pointing at this run's build folder
and ``--record``) passed 26 checks, DRC and LVS among them, and failed three::

   FAIL  antenna      0 of 1 items passed, 109 s
   FAIL  sdc          21 of 23 items passed, 243 s
   FAIL  rtl          5 of 6 items passed, 935 s
   SIGNOFF FAIL murter_rft (not signed off): 26 passed; failed: rtl, antenna, sdc; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack (func, ss)
     - +0.879 ns
   * - hold slack (func and shift: ss, tt, ff)
     - +0.619, +0.286, +0.155 ns
   * - mean clock arrival at ss (clk_dsp, clk_sym, clk_ring)
     - 3.225, 3.264, 3.332 ns
   * - scan_clk in shift at ss
     - 3.785 ns
   * - clock slew at tt
     - 101 ps
   * - power, IR drop
     - 117.6 mW, 1.24%
   * - utilization
     - 49.9%

The three failures:

* antenna, the five tied-off SRAM port-1 pins of run 07 (side-area ratio 10,721
  to 11,260 against 2,774 to 3,643).
* sdc, the shift port budget. The configuration now counts it from the mean
  clock arrival, and the SDC's delays were still referred to the pin
  ([4.2, 12.2] ns for a budget of [8, 16]). The shift SDC now refers them to
  the register clock pin nearest the mean, and a later run of lock, sdc,
  slack, constrained, exceptions and clocks on this layout passed all six
  (shift setup +8.29 ns and hold +0.11 ns at ff by the flow's own timing).
* rtl, 1,848 of 9,070 registers (the engine lanes' product and correlation
  registers) differed from the RTL as sign-off reads it, while equiv (final
  against synthesized netlist) passed. Synthesis moves logic across those
  registers. With the lanes and the adder tree listed as retimed in the
  configuration, a later run of rtl and antenna on this layout passed rtl and
  left antenna open on its pending row.

Checks not run again after these two changes: the whole run has not been
repeated, and build/flow now holds a rebuild with the new shift SDC (clk_dsp
3.337 ns, worst crossing pair 0.084 ns, setup +0.800 ns, hold +0.158 ns by the
flow) that only antenna, electrical and slack have judged, at its routed stage.

Not checked by the flow: the crossing pairs and tree means are measured on the
flow's extraction, which differed from sign-off's by up to 0.05 ns on single
pairs in earlier runs. In an earlier build of this run a round made the worst pair
worse (0.113 to 0.171 ns) before the next one mended it, and the stage stops
after three rounds whatever the result.
