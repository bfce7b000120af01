Run 16: clean checkout and whole sign-off of the closing layout
===============================================================

``make signoff`` ran in a fresh clone of commit 6ad3aee with an empty build
folder, on a machine whose build cache was empty as well. It synthesized the
frozen RTL, built the layout to GDS on 8 threads (11 minutes, 13:12 to 13:23),
ran the whole sign-off (45 minutes, longer than run 15's because a CI run and
the hand-off views shared the machine for part of it) and then the project's
own checks. The flow is run 15's, so this run judges run 15's layout as built
from the committed files alone.

The layout came out the same as run 15's. The ECO log gives the same lines
round for round, ending with::

   eco: round 2 changed no line cell, clock rounds end
   8_eco: worst crossing pair -0.027 ns, u_rate_buffer.u_handoff_beat.held_word[57] to dst_word[57]
   8_eco: dsp tree mean 3.332 ns, spread 0.310 ns
   8_eco: sym tree mean 3.324 ns, spread 0.175 ns
   8_eco: ring tree mean 3.321 ns, spread 0.142 ns
   8_eco: crossing branches mean 3.335 ns, spread 0.123 ns

Sign-off
--------

Every check passed, including ``record`` against the figures that run 15
recorded::

   PASS  slack        45 of 45 items passed, 306 s
   PASS  clocks       13 of 13 items passed, 524 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  lvs          10 of 10 items passed, 1573 s
   PASS  rtl          7 of 7 items passed, 2109 s
   PASS  drc          3 of 3 items passed, 2696 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_update_cycles=1.3734e+05 bench_pass_cycles=16907 synth_cells=28369 die_area_um2=5.2919e+06 core_area_um2=5.1957e+06 cell_area_um2=5.6133e+05 wire_length_um=2.1712e+06 power_mw=118.39 period_ns=12 setup_slack_ns=0.80767 hold_slack_ns=0.15084 timed_endpoints=57785 exceptions=16 excepted_endpoints=1267 max_delays_ns=51
   SIGNOFF PASS murter_rft: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``FAIL antenna`` line earlier in the same log belongs to the sign-off
antenna check of the routed stage, before the ECO, which the Makefile runs on
purpose so that the ECO gets its list of gates. It is not part of the verdict.

The ``rtl`` check notes that its proof is not full: 83 of 28,133 compare points
(capture's start, tag and latest-tag indices and 80 more) rest on 20,000 random
cycles. It compares only with scan_en at 0 and leaves the scan outputs out, as
in earlier runs.

Project checks
--------------

``make signoff`` ended with ``6 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``signoff-run``
     - pass
     - SIGNOFF PASS, 30 checks
   * - ``xcheck``
     - pass
     - every output known after reset, writeback of 448 taps ended
   * - ``scan-shift``
     - pass
     - 8 chains of 1,106 flops of 8_eco shift bit exact
   * - ``clock-report``
     - pass
     - 15 of 15 targets; crossing offset -0.027 ns at ss over 141 pairs
   * - ``hold-table``
     - pass
     - 1,244 hold buffers, 7,283 um2, 1.30% of standard-cell area
   * - ``check-floorplan``
     - pass
     - 0 failed, 8,848 scan flops each on one chain

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - source
   * - setup slack, worst over modes and corners
     - +0.808 ns (func ss, engine gradient registers)
     - sign-off slack
   * - hold slack, worst over modes and corners
     - +0.151 ns (ff, u_engine.tap_addr_wait)
     - sign-off slack
   * - clock slew at tt
     - 110 ps (limit 150)
     - sign-off clocks
   * - port skew at ss, clk_sym and clk_ring
     - 0.054 and 0.013 ns
     - sign-off clocks
   * - insertion at ss, clk_sym and clk_dsp
     - 3.205 to 3.380 ns, 3.157 to 3.467 ns
     - ``make clock-report``
   * - skew at ss, clk_dsp, clk_sym, clk_ring, scan_clk
     - 0.310, 0.175, 0.142, 0.310 ns
     - ``make clock-report``
   * - worst crossing pair at ss, tt and ff
     - -0.027, -0.018, -0.010 ns
     - ``make clock-report``
   * - crossing setup at ss and hold at ss and ff, clk_sym to clk_dsp
     - 1.090, 0.713, 0.165 ns (328 hold buffers)
     - ``make hold-table``
   * - crossing setup at ss and hold at ss and ff, clk_dsp to clk_sym
     - 0.878, 0.904, 0.226 ns (53 hold buffers)
     - ``make hold-table``
   * - static IR drop, VPWR and VGND
     - 1.34% (24.2 mV), 1.24% (22.4 mV)
     - sign-off ir
   * - power on the workload at tt
     - 118.4 mW (estimate, 5 mW an SRAM)
     - sign-off power
   * - power between bursts at tt
     - 16.99 mW, 7.56 mW of it the clock trees
     - ``make power-idle`` on this build
   * - cells
     - 28,369 synthesized, 51,017 placed in 561,335 um2
     - sign-off size and placement
   * - die
     - 2,812.78 x 1,881.36 um, 5,291,852 um2 (goal at most 5,300,000)
     - sign-off placement and goals
   * - utilization
     - 50.2%
     - sign-off placement
   * - wire length
     - 2,171 mm
     - sign-off record
   * - coverage
     - 99.7% of lines, 99.6% of branches
     - sign-off coverage
   * - mutants
     - 28 of 30, 18 of 20
     - sign-off mutants

The idle power of run 14 (17.49 mW) was taken on run 11's layout. On this
layout the same report gives 16.99 mW, with less power in the clock trees
(7.56 against 8.23 mW). We did not trace the difference further.

What was not checked
--------------------

Sign-off did not check metal density, and DRC and LVS take the SRAMs as the
kit's black boxes. Timing, power and IR drop on SRAM pins rest on scaled typical
views and are estimates. The equivalence of the layout netlist is proved with
scan_en at 0 only, with 83 compare points left to random simulation. Sign-off's
own bench runs leave out the clock gate monitor, which runs in ``make bench``.
