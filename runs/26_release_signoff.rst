Run 26: release 1.2, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 07220a0,
with the locked files beside it, on 8 threads, from an empty build folder to
GDS, then the sign-off command with ``--record`` and the project's checks.
Against run 25 it freezes the core at the baseline layout's size, so the die
is again 2,812.32 x 1,881.36 um and sign-off's feed points lie on the strap
ends. The later commits of the release change only documents, run records
and tests.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed (lines 99.7%, branches 99.6%)
   PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20; survivors 0, 1, 7, 24, 95, 105)
   PASS  electrical   19 of 19 items passed
   PASS  clocks       (slew at tt 113.04 ps, at most 150)
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed (VPWR 1.35%, VGND 1.26%)
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  drc          3 of 4 items passed, 3100 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1835.02, 678.51) in murter_rft
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=27796 cell_area_um2=5.8949e+05 wire_length_um=2.1023e+06 power_mw=119.27 setup_slack_ns=0.40371 hold_slack_ns=0.10329
   SIGNOFF FAIL murter_rft (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The project's checks of the same make target:

.. code-block:: text

   PASS xcheck
   PASS scan-shift       8 chains of 8_eco shift bit exact (1,109 or 1,110 flops each)
   PASS clock-report     15 of 15 targets met
   PASS hold-table       1223 hold buffers, 6925 um2, 1.17% of standard-cell area (at most 8%)
   PASS check-floorplan  utilization 46.0%, every scan flop on exactly one chain
   PASS power-spell      2.934 mW is 16.7% of the baseline's 17.541 mW (at most 25%)

The npc.2 marker lies where the and2_0 _33771_ at (1834.94, 677.28) abuts the
buf_1 rebuffer48151 to its west, both in orientation FS. Run 24's marker was
an and2_0 beside an o21ai_0, so and2_0 is the cell common to both, and its
npc shape must come within 0.27 um of its neighbour's. Padding and2_0 at every
legalization (51 cells on this layout) was tried in run 27, which stopped in
the ECO, so the marker stays in ``signoff/pending``.

The record figures were written to runs/signoff.csv by this run (the layout
moved them, as every new layout does), and the checkout holds them.

Power at tt
-----------

``make power-spell`` on this layout, from a working build that links this
layout's files (the make target's own power-spell step gave the line quoted
above):

.. code-block:: text

   power-breakdown spell_middle: 2.934 mW at tt (every cell pin annotated)
     clk_sym tree, above its gates                    0.4567 mW
     clk_sym tree, clock gates                        0.0017 mW  2 gates
     clk_dsp tree, above its gates                    0.5942 mW
     clk_dsp tree, clock gates                        0.0023 mW  16 gates
     clk_ring tree, above its gates                   0.1617 mW
     registers, rate buffer                           0.5867 mW  274 registers, 90 stopped
     registers, ring                                  0.1963 mW  193 registers, 0 stopped
     registers, handoff                               0.3195 mW  100 registers, 0 stopped
     registers, reset and handshake synchronizers     0.0526 mW  20 registers, 2 stopped
     registers, burst enables                         0.0334 mW  11 registers, 0 stopped
     logic                                            0.4022 mW  combinational cells, dynamic
     SRAM leakage                                     0.1239 mW  seven macros
     registers stopped: 8571 of 9094
   power target: 2.934 mW is 16.7% of the baseline's 17.541 mW (at most 25%): PASS

The workload's power from sign-off is 119.27 mW against the baseline's
120.04 mW, which the goal in signoff/murter_rft.toml holds. Over a 20 ms
refresh period, with the eight-pass burst's 1.736 ms at the workload's power:

.. code-block:: text

   baseline:    (120.04 mW x 1.736 ms + 17.541 mW x 18.264 ms) / 20 ms = 26.44 mW
   release 1.2: (119.27 mW x 1.736 ms + 2.934 mW x 18.264 ms) / 20 ms = 13.03 mW

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (run 20)
     - release 1.2 (run 26)
   * - power between bursts at tt (estimate)
     - 17.541 mW
     - 2.934 mW (16.7%)
   * - clock trees above their gates, clk_sym and clk_dsp
     - 1.481 and 6.345 mW
     - 0.457 and 0.594 mW
   * - workload power at tt (estimate)
     - 120.04 mW
     - 119.27 mW
   * - average over a refresh period at tt
     - 26.44 mW
     - 13.03 mW
   * - registers stopped between bursts
     - 6,440 of 9,083
     - 8,571 of 9,094
   * - clock gates
     - 15
     - 18
   * - synthesized cells, cell area (sign-off)
     - 28,009, 588,847 um2
     - 27,796, 589,493 um2
   * - clk_sym insertion at ss (mean)
     - 3.209 to 3.420 ns (3.331)
     - 3.276 to 3.375 ns (3.302)
   * - clk_dsp insertion at ss (mean)
     - 3.076 to 3.482 ns (3.307)
     - 3.131 to 3.397 ns (3.285)
   * - skew at ss, clk_sym and clk_dsp
     - 0.210, 0.406 ns
     - 0.100, 0.266 ns
   * - crossing offset at ss, tt, ff
     - 0.075 ns at ss (141 pairs)
     - 0.066, 0.031, 0.020 ns (142 pairs)
   * - hold buffers
     - 1,204, 1.13%
     - 1,223, 1.17%
   * - setup at ss, hold at the worst corner (sign-off)
     - +0.544, +0.152 ns
     - +0.404, +0.103 ns
   * - setup and hold per corner, func (flow's report)
     - ss +0.473/+0.693, tt +2.135/+0.305, ff +2.425/+0.158 ns
     - ss +0.305/+0.567, tt +2.139/+0.238, ff +2.423/+0.117 ns
   * - setup and hold per corner, shift (flow's report)
     - ss +8.111/+0.693, tt +15.443/+0.305, ff +17.923/+0.158 ns
     - ss +9.124/+0.555, tt +16.039/+0.232, ff +18.039/+0.114 ns
   * - static IR drop, VPWR and VGND
     - 1.34% and 1.24% (run 16)
     - 1.35% (24.4 mV) and 1.26% (22.7 mV)

``make handoff`` and ``make handoff-check`` ran on this layout through the
working build's links to its files: all 16 views read back (the hand-off
document, Release 1.2). The power figures rest on the SRAM's typical-only view
and are estimates.
