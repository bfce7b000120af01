Run 34: release 1.3 signed off from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 6a2b575 with
an empty build folder, on 8 threads: the layout from the sources to GDS with
the spare stage, the sign-off command with ``--record``, then the project's
checks. It took 36 minutes, with CI running beside it for the first 13. The
antenna fix stage found no net to mend, so the 9_fix DEF equals the 8_eco DEF
(sha256 78200127...), and both equal the working build's, from which the
hand-off views and the picture were made.

The clone has no lock beside it, so sign-off's lock check was not applicable
there. ``signoff run --only lock`` in the working checkout, which has it, gave
``PASS  lock  3 of 3 items passed``.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed (27,863 cells, buffers and ties aside)
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  crossings    11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed (lines 99.711%, branches 99.623%)
   PASS  clocks       13 of 13 items passed (slew at tt 111.54 ps, at most 150)
   PASS  constrained  19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed (118.8 mW on the workload at tt)
   PASS  ir           2 of 2 items passed (VPWR 1.3552%, VGND 1.2586%)
   PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20; survivors 0, 1, 7, 24, 95, 105)
   PASS  lvs          10 of 10 items passed (435,791 instances, 47,601 nets, 167 ports)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  goals        5 of 5 items passed (power_mw 118.84, at most 120.04)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=1.3734e+05 bench_pass_cycles=16907 synth_cells=27873 die_area_um2=5.2919e+06 core_area_um2=5.1957e+06 cell_area_um2=6.0477e+05 wire_length_um=2.103e+06 power_mw=118.84 period_ns=12 setup_slack_ns=0.58112 hold_slack_ns=0.090869 timed_endpoints=57986 exceptions=16 excepted_endpoints=1295 max_delays_ns=51
   SIGNOFF PASS murter_rft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The antenna failure early in the log is the
flow's own call of the check on the routed stage, whose report feeds the ECO.
The spare flops' tied clock pins needed no entry in the sign-off
configuration.

The project's checks of the same make target:

.. code-block:: text

   PASS xcheck         every output known once the resets have acted
   PASS scan-shift     8 chains of 9_fix shift bit exact
   PASS scan-capture   9_fix, 18 gates, 25017 gated flop bits compared in 3 patterns (15078 held, 9939 captured), 96 skipped with X on D or gate (48 flops), 1518 ungated bits compared
   PASS clock-report   15 of 15 targets met
   PASS hold-table     1346 hold buffers, 7712 um2, 1.28% of standard-cell area (at most 8%), each in a path class
   PASS check-floorplan
   PASS spare-check    145 clusters, 2030 spares, 2.79% of the standard-cell area, worst cell 142.8 um from a cluster (ANTENNA_3446)
   PASS power-spell    3.003 mW is 17.1% of the baseline's 17.541 mW (at most 25%)
   9 passed, 0 failed

Sign-off's worst slack per mode and corner, in ns:

.. code-block:: text

   mode   corner          setup     hold
   func   ss_100C_1v60    +0.581    +0.507
   func   tt_025C_1v80    +2.118    +0.194
   func   ff_n40C_1v95    +2.408    +0.091
   shift  ss_100C_1v60    +8.218    +0.504
   shift  tt_025C_1v80   +15.536    +0.193
   shift  ff_n40C_1v95   +17.858    +0.091

Over a 20 ms refresh period, with the eight-pass burst's 1.736 ms at the
workload power and the rest at the power between bursts, by the plan's
formula::

   baseline:    (120.04 mW x 1.736 ms + 17.541 mW x 18.264 ms) / 20 ms = 26.44 mW
   release 1.2: (118.49 mW x 1.736 ms +  3.036 mW x 18.264 ms) / 20 ms = 13.06 mW
   release 1.3: (118.84 mW x 1.736 ms +  3.003 mW x 18.264 ms) / 20 ms = 13.06 mW

Layouts with spares before this run
-----------------------------------

Five working builds of the flow with spares came before this run, each
judged at its final stage by ``make spare-check`` and the flow's clock and
timing reports, on 8 threads. None was signed off whole.

.. list-table::
   :header-rows: 1

   * - build
     - spares
     - what failed
     - fix that followed
   * - A
     - 132 clusters of 122.64 um2, 3.10% at the detailed placement
     - The ECO stopped in its third clock round (RCX-0577, nets _00451_ and
       _00452_ open): a crossing line try that kept no cell had taken its
       trial buffers out again, and the round counted no change, so those
       nets were never routed again.
     - Every net left without wires is routed again (commit 2d3bdc0).
   * - B
     - 132 clusters of 116.37 um2 (inv_2, buf_2, dlygate4sd1_1), 2.94% at
       the detailed placement
     - Flow slack at 9_fix +0.459 ns at ss, hold +0.116 ns at ff, crossing
       pair 0.035 ns, and sign-off's slack, electrical, clocks, antenna,
       placement and routing passed. The spare check failed on the final
       DEF: a router diode (ANTENNA_3331) 150.7 um from its cluster, and
       u_capture_gate 125.2 um from the nearest one.
     - Reach radius 135 um and the anchor margin of 60 um (commit 6a2b575).
   * - C
     - 142 clusters, 3.07% at the detailed placement, 2.70% on the final DEF
     - The same diode 150.7 um away: legalization pushes a cluster beside an
       SRAM 14.6 um. Flow slack +0.497 ns at ss.
     - Sites within 20 um of an SRAM, blockage or core edge reach 120 um; the
       share is judged on the final DEF and counts the spares (commit
       6a2b575).
   * - D
     - 145 clusters
     - A second branch balancing in the ECO widened the crossing spread from
       0.139 to 0.155 ns and was kept, and the final worst crossing pair was
       0.107 ns against the 0.1 ns target.
     - A balancing that narrows the spread by less than 0.02 ns is taken
       back (commit 2d3bdc0).
   * - E
     - 145 clusters, 2.79% on the final DEF, worst cell 142.8 um
     - Nothing: spare check, scan capture, hold table and clock report
       passed, and sign-off's slack, electrical, clocks, antenna, placement
       and routing passed (setup +0.581 ns, hold +0.091 ns).
     - This run rebuilt it from a clean checkout, with the same DEF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.2)
     - run 34 (release 1.3)
   * - cells placed, taps and fill aside
     - 56,055
     - 57,782, of them 2,030 spares
   * - spares
     - none
     - 145 clusters of 14 cells, 16,872 um2, 2.79% of the standard-cell area
   * - standard-cell area (sign-off)
     - 589,620 um2
     - 604,774 um2
   * - utilization at the floorplan
     - 46.0%
     - 46.0%
   * - setup, func ss / shift ss
     - +0.530 / +3.906 ns
     - +0.581 / +8.218 ns
   * - hold, func ss / tt / ff
     - +0.638 / +0.212 / +0.074 ns
     - +0.507 / +0.194 / +0.091 ns
   * - hold, shift ss / tt / ff
     - +0.638 / +0.212 / +0.074 ns
     - +0.504 / +0.193 / +0.091 ns
   * - hold buffers
     - 1,425, 1.35%
     - 1,346, 1.28%
   * - insertion at ss, clk_sym
     - 3.259 to 3.443 ns
     - 3.299 to 3.378 ns
   * - insertion at ss, clk_dsp
     - 3.111 to 3.451 ns
     - 3.128 to 3.421 ns
   * - skew at ss (clk_dsp, and scan_clk in shift)
     - 0.340 ns
     - 0.294 ns
   * - crossing offset at ss
     - 0.050 ns (142 pairs)
     - 0.072 ns (142 pairs)
   * - IR drop, VPWR
     - 1.34%
     - 1.36% (24.4 mV)
   * - power on the workload at tt
     - 118.49 mW
     - 118.84 mW
   * - power between bursts at tt
     - 3.036 mW (17.3%)
     - 3.003 mW (17.1%)
   * - average over 20 ms at tt
     - 13.06 mW
     - 13.06 mW

The release 1.2 figures are run 32's. Power figures rest on the
SRAM's typical-only view and 5 mW for each accessed macro, so they are
estimates. The registers stopped between bursts are 8,861 of 9,384 in
power-spell's count, which now takes in the 145 spare flops and 145 spare
clock gates, all without a clock.

Also run on this layout (working build, equal DEF): ``make handoff``,
``handoff-check`` (16 views read back, the LEF against the outline table) and
``handoff-check-bad``, ``scan-shift-bad``, ``clock-report-bad``,
``hold-table-bad``, ``hold-table-class-bad``, ``power-idle`` (16.74 mW over
run 14's 240 ns window, inside the gates' hold after the last write) and
``power-idle-bad``, all PASS. ``clock-report-bad`` failed at first, because
the damaged leaf now also clocks launch flops of u_handoff_reply and the
target looked for a u_handoff_command pair alone; it now accepts a pair that
names any register of that leaf. ``handoff-check`` failed at first on the
spares' tied clock pins, which it now expects, as it does the SRAMs' unused
port clocks. On commit 6a2b575: ``xcheck-bad``, ``equiv-synth``,
``equiv-ci-bad``, ``bench-gates-bad``, ``clock-gates-bad`` and
``bench-4state`` PASS. CI ran ``.ci/run`` in a fresh clone of 6a2b575 with an
empty HOME: 12 passed, 0 failed in 13 minutes, beside this run.
