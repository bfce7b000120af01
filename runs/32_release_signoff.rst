Run 32: release 1.2 signed off from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit deaa009 with
an empty build folder, on 8 threads: the layout from the sources to GDS, the
sign-off command with ``--record``, then the project's checks. It took 45
minutes. Against run 30 the final stage is the antenna fix (9_fix), which put
one buf_8 in front of the hold buffer at hold63681/A and routed the two nets
again, and reads the clocks propagated (run 31). The 8_eco DEF is run 29's and
30's (sha256 7b942d9a...), and the 9_fix DEF equals the working build's
(sha256 04e55983...), from which the hand-off views and the picture were made.

The clone has no lock beside it, so sign-off's lock check was not applicable
there. ``signoff run --only lock`` in the working checkout of the same commit,
which has the lock beside it, gave ``PASS  lock  3 of 3 items passed``.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed (lines 99.711%, branches 99.623%)
   PASS  clocks       13 of 13 items passed (slew at tt 114.83 ps, at most 150)
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed (118.5 mW on the workload at tt)
   PASS  ir           2 of 2 items passed (VPWR 1.3412%, VGND 1.251%)
   PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20; survivors 0, 1, 7, 24, 95, 105)
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  goals        5 of 5 items passed (power_mw 118.49, at most 120.04)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=1.3734e+05 bench_pass_cycles=16907 synth_cells=27796 die_area_um2=5.2919e+06 core_area_um2=5.1957e+06 cell_area_um2=5.8962e+05 wire_length_um=2.1075e+06 power_mw=118.49 period_ns=12 setup_slack_ns=0.52955 hold_slack_ns=0.074163 timed_endpoints=57983 exceptions=16 excepted_endpoints=1310 max_delays_ns=51
   SIGNOFF PASS murter_rft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The two antenna failures earlier in the log are
the flow's own calls of the check on the routed and ECO stages, whose reports
feed the ECO and the antenna fix; the whole run's antenna check passes.

The project's checks of the same make target:

.. code-block:: text

   PASS xcheck           every output known once the resets have acted
   PASS scan-shift       8 chains of 9_fix shift bit exact
   PASS clock-report     15 of 15 targets met
   PASS hold-table       1425 hold buffers, 7973 um2, 1.35% of standard-cell area (at most 8%), each in a path class
   PASS check-floorplan  0 failed, with the die, 7 SRAMs and 165 signal pins at the outline table's
   PASS power-spell      3.036 mW is 17.3% of the baseline's 17.541 mW (at most 25%)
   7 passed, 0 failed

Sign-off's slack per mode and corner (worst of each kind):

.. code-block:: text

   func  ss  setup +0.530  hold +0.638     shift ss  setup  +3.906  hold +0.638
   func  tt  setup +2.250  hold +0.212     shift tt  setup +13.161  hold +0.212
   func  ff  setup +2.500  hold +0.074     shift ff  setup +16.444  hold +0.074

The worst hold path at tt and ff is u_writeback.rdata_q[3] to
u_handoff_command.held_word[3], a clk_dsp to clk_sym crossing; the worst setup
at ss is an engine gradient register. Shift setup at ss fell from +9.126 ns
(run 26) to +3.906 ns on ring_in_ctrl[0], whose pin now stands where release
1.0 put it.

The sign-off clocks at ss: clk_sym mean 3.350 ns, clk_dsp 3.327 ns, clk_ring
3.335 ns, scan_clk in shift 3.996 ns; at tt 1.829, 1.818, 1.890 and 2.184 ns;
at ff 1.220, 1.220, 1.285 and 1.463 ns.

Power at tt
-----------

The target's power-spell step:

.. code-block:: text

   power-breakdown spell_middle: 3.036 mW at tt (41 block ports without activity of their own, every cell pin annotated)
     clk_sym tree, above its gates                    0.4917 mW
     clk_sym tree, clock gates                        0.0017 mW  2 gates
     clk_dsp tree, above its gates                    0.6461 mW
     clk_dsp tree, clock gates                        0.0023 mW  16 gates
     clk_ring tree, above its gates                   0.1623 mW
     registers, capture                               0.0000 mW  267 registers, 267 stopped
     registers, rate buffer                           0.5867 mW  274 registers, 90 stopped
     registers, window writer                         0.0000 mW  112 registers, 112 stopped
     registers, tap store                             0.0000 mW  97 registers, 97 stopped
     registers, engine                                0.0000 mW  7753 registers, 7753 stopped
     registers, writeback                             0.0023 mW  49 registers, 33 stopped
     registers, ring                                  0.1964 mW  193 registers, 0 stopped
     registers, handoff                               0.3195 mW  100 registers, 0 stopped
     registers, reset and handshake synchronizers     0.0526 mW  20 registers, 2 stopped
     registers, SRAM wrappers                         0.0000 mW  215 registers, 215 stopped
     registers, burst enables                         0.0334 mW  11 registers, 0 stopped
     logic                                            0.4169 mW  combinational cells, dynamic
     SRAM leakage                                     0.1239 mW  seven macros
     other leakage                                    0.0002 mW  every standard cell
     registers stopped: 8571 of 9094
   power target: 3.036 mW is 17.3% of the baseline's 17.541 mW (at most 25%): PASS

Lines at 0.0000 mW for scan_clk and for the parts below the gates are left
out above. Against run 26 (2.934 mW) the clk_sym and clk_dsp trees above
their gates take 0.087 mW more, since the pins of release 1.0 moved the clock
channel's routes. Over a 20 ms refresh period, with the eight-pass burst's
1.736 ms at the workload's power (the plan, Power between bursts):

.. code-block:: text

   baseline:    (120.04 mW x 1.736 ms + 17.541 mW x 18.264 ms) / 20 ms = 26.44 mW
   release 1.2: (118.49 mW x 1.736 ms +  3.036 mW x 18.264 ms) / 20 ms = 13.06 mW

The 240 ns window after the writeback that run 14 used, read with ``make
power-idle`` in the working build on the same layout after the release
commit, gives:

.. code-block:: text

   power-idle: 16.22 mW at tt over the 9_fix layout, 7.31 mW of it the clock trees and 0.124 mW the SRAMs
     IDLE DUMP build/flow/power/idle.vcd from 1741119.0 ns to 1741359.0 ns

against the baseline's 17.62 mW (run 20). That window is the 15 clk_sym
cycles after the ack of the last write, inside the hold that keeps the clk_sym
and clk_dsp gates open for 18 and 31 cycles after it (the integration notes,
Release 1.2), so it shows a burst's tail and not the time between bursts.
``make power-idle-bad`` passed on it as well.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (run 20)
     - release 1.2 (run 32)
   * - power between bursts at tt (estimate)
     - 17.541 mW
     - 3.036 mW (17.3%)
   * - clock trees above their gates, clk_sym and clk_dsp
     - 1.481 and 6.345 mW
     - 0.492 and 0.646 mW
   * - workload power at tt (estimate)
     - 120.04 mW
     - 118.49 mW
   * - average over a refresh period at tt
     - 26.44 mW
     - 13.06 mW
   * - registers stopped between bursts
     - 6,440 of 9,083
     - 8,571 of 9,094
   * - clock gates
     - 15
     - 18
   * - synthesized cells, cell area (sign-off)
     - 28,009, 588,847 um2
     - 27,796, 589,620 um2
   * - die
     - 2,812.32 x 1,881.36 um
     - 2,812.78 x 1,881.36 um (release 1.0's, with its pins)
   * - clk_sym insertion at ss (mean)
     - 3.209 to 3.420 ns (3.331)
     - 3.259 to 3.443 ns (3.349)
   * - clk_dsp insertion at ss (mean)
     - 3.076 to 3.482 ns (3.307)
     - 3.111 to 3.451 ns (3.313)
   * - skew at ss, clk_sym and clk_dsp
     - 0.210, 0.406 ns
     - 0.184, 0.340 ns
   * - crossing offset at ss
     - 0.075 ns (141 pairs)
     - 0.050 ns (142 pairs)
   * - hold buffers
     - 1,204, 1.13%
     - 1,425, 1.35%
   * - setup at ss, hold at the worst corner (sign-off)
     - +0.544, +0.152 ns
     - +0.530, +0.074 ns
   * - setup and hold per corner, func (flow's report)
     - ss +0.473/+0.693, tt +2.135/+0.305, ff +2.425/+0.158 ns
     - ss +0.439/+0.654, tt +2.259/+0.236, ff +2.507/+0.090 ns
   * - setup and hold per corner, shift (flow's report)
     - ss +8.111/+0.693, tt +15.443/+0.305, ff +17.923/+0.158 ns
     - ss +3.659/+0.654, tt +13.062/+0.236, ff +16.389/+0.090 ns
   * - static IR drop, VPWR and VGND
     - 1.34% and 1.24% (run 16)
     - 1.34% (24.1 mV) and 1.25% (22.5 mV)

The power figures rest on the SRAM's typical-only view and are estimates.

Hand-off and picture
--------------------

``make layout-image``, ``make handoff``, ``make handoff-check`` and ``make
handoff-check-bad`` ran in the working build on the same 9_fix layout (equal
DEF). The read-back:

.. code-block:: text

   view timing   func: ss setup +0.439, ss hold +0.654, tt setup +2.259, tt hold +0.236, ff setup +2.507, ff hold +0.090 ns
   view timing   shift: ss setup +3.717, ss hold +0.654, tt setup +13.087, tt hold +0.236, ff setup +16.407, ff hold +0.090 ns
   view lef      murter_rft.lef: 2812.78 x 1881.36 um, 165 signal pins on met2 and met3, power on met5, 8 obstructions (8 over the whole block: nwell pwell li1 met1 met2 met3 met4 met5)
   view outline  murter_rft.lef: 165 of 165 signal pins at the outline table's shapes
   handoff-check PASS: 16 views in build/handoff read without error
   handoff-check-bad PASS: the narrow LEF, the moved pin and the cut tt SPEF were found
