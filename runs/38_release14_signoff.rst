Run 38: release 1.4 signed off from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit f2e65f6 with
an empty build folder, on 8 threads: release 1.3's layout from the sources to
GDS and its sign-off, then the patched copy of the sources, the synthesis of
the patched RTL, the metal-only change (``make metal``) on release 1.3's
final DEF and its sign-off with ``signoff/murter_rft_eco.toml``, then the
project checks of the changed layout and the mask table. It took 60 minutes.
The clone's release 1.3 DEF had run 34's hash (78200127...), and its changed
DEF equals the working build's (6bb06f0b...), from which the hand-off views,
the picture and the failing copies of the checks were made.

.. code-block:: text

   SIGNOFF PASS murter_rft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed (27,784 cells, buffers and ties aside)
   PASS  structure    7 of 7 items passed
   PASS  bench        18 of 18 items passed (the patched testbench)
   PASS  crossings    12 of 12 items passed (u_capture.tag_cause qualified with the tag)
   PASS  equiv        6 of 6 items passed (final netlist against the patched RTL's synthesis)
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed (lines 99.433%, branches 99.265%, with the gate and cause benches)
   PASS  clocks       13 of 13 items passed
   PASS  frozen       8 of 8 items passed (base_layers, ports, pins, pin_order, outline, met4, via4, met5: 0 changes)
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed (118.8 mW on the workload at tt)
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed (VPWR 1.3552%, VGND 1.2586%)
   PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20; survivors 0, 1, 7, 24, 95, 105)
   PASS  lvs          10 of 10 items passed (435,791 instances, 47,601 nets, 167 ports)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  goals        10 of 10 items passed (cells added, removed, resized, moved 0; nets_rerouted 73, at most 73)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS murter_rft-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff/pending`` was empty. In the working checkout, which has the lock,
``signoff lock`` passed and ``signoff run signoff/murter_rft_eco.toml --only
lock`` passed (2 of 2). The project's checks of the same make target:

.. code-block:: text

   PASS metal-check-xcheck        every output known once the resets have acted
   PASS metal-check-scan-shift    8 chains of 12_metal shift bit exact; chain 0 1109 to 1115
   PASS metal-check-scan-capture  18 gates, 25045 gated flop bits compared in 3 patterns, 0 wrong
   PASS metal-check-clock-report  15 of 15 targets met
   PASS metal-check-hold-table    1346 hold buffers, 7712 um2, 1.28% of standard-cell area
   PASS metal-check-floorplan     floorplan check: PASS (0 failed)
   PASS metal-check-spare-check   139 complete clusters, 34 spares in use, 2.79% of the standard-cell area
   PASS metal-check-power-spell   3.007 mW is 17.1% of the baseline's 17.541 mW (at most 25%)
   PASS mask-table                changed: mcon, met1, via, met2, via2, met3
   11 passed, 0 failed

The splice step reported ``def_splice: nets that only gained pins lost 47.3
um of their wire to the router in all``, and the rewire stage ``34 spares in
use, 119 pins moved, 73 nets changed, 25 of them only gain pins``.

Worst paths of the signed-off layout, from sign-off's timing reports
(``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
     - group
     - mode, corner
   * - setup
     - +0.581
     - u_engine.lane_group[7].lane[5].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[7].lane[5].active.tap[1].gradient_register[21]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.593
     - u_engine.lane_group[7].lane[5].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[7].lane[5].active.tap[1].gradient_register[20]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.594
     - u_engine.lane_group[7].lane[5].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[7].lane[5].active.tap[1].gradient_register[23]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - hold
     - +0.091
     - u_handoff_command.held_word[0]$_DFFE_PP_
     - u_handoff_command.dst_word[0]$_DFF_P_
     - scan_clk
     - shift, ff_n40C_1v95
   * - hold
     - +0.091
     - u_handoff_command.held_word[0]$_DFFE_PP_
     - u_handoff_command.dst_word[0]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
   * - hold
     - +0.144
     - u_handoff_command.live_stage[1]$_DFF_P_
     - u_handoff_command.sampled_live$_DFF_P_
     - scan_clk
     - shift, ff_n40C_1v95

Against release 1.3 (run 34):

.. list-table::
   :header-rows: 1

   * - figure
     - run 34 (release 1.3)
     - run 38 (release 1.4)
   * - setup at ss, func / shift
     - +0.581 / +8.218 ns
     - +0.581 / +8.218 ns
   * - setup at tt and ff, func (flow's extraction)
     - +2.119, +2.410 ns
     - +2.119, +2.410 ns
   * - hold, func ss / tt / ff
     - +0.586 / +0.235 / +0.091 ns (ff sign-off)
     - +0.586 / +0.235 / +0.091 ns (ff sign-off)
   * - hold, shift (flow's extraction) ss / tt / ff
     - +0.583 / +0.233 / +0.115 ns
     - +0.583 / +0.233 / +0.115 ns
   * - hold buffers
     - 1,346 (1.28%)
     - 1,346 (1.28%)
   * - insertion at ss
     - clk_sym 3.299 to 3.378, clk_dsp 3.128 to 3.421 ns
     - clk_sym 3.299 to 3.378, clk_dsp 3.128 to 3.421 ns
   * - tree means at ss, sym / ring
     - 3.329 / 3.335 ns
     - 3.331 / 3.336 ns
   * - skew at ss
     - 0.294 ns
     - 0.294 ns
   * - crossing offset
     - 0.072 ns
     - 0.072 ns
   * - IR drop
     - 1.36%
     - 1.36%
   * - power on the workload, between bursts
     - 118.84 mW, 3.003 mW
     - 118.85 mW, 3.007 mW
   * - nets routed
     - (full layout)
     - 73 (34 new), 47.3 um of kept wire moved
   * - masks changed
     - (all)
     - mcon, met1, via, met2, via2, met3
   * - spares used, complete clusters left
     - 0, 145
     - 34 (30 cells and 4 ties), 139
   * - worst reach of a complete cluster
     - 142.8 um
     - 279.5 um (reported)
   * - scan chains
     - 8,877 flops, chain 0 1,109
     - 8,883 flops, chain 0 1,115

Not run on release 1.4: ``power-spell-bad``, ``power-idle`` and
``power-idle-bad``, ``clock-pairs`` and ``check-floorplan-bad`` (release
1.3's floorplan is kept unchanged), and ``bench-gates-bad`` and
``clock-gates-bad`` (release 1.3's gate check, on the tree's RTL).
