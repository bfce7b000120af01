Run 23: the RTL after the review of release 1.2
================================================

The RTL of commit e2da851, in which the burst enables also take the other
domain's reset from the first stage of its reset-state chain (review finding
P1), through run 22's flow, in a working build on 8 threads.

The project's checks passed: clock-report 15 of 15 (clk_sym 3.254 to 3.416 ns,
clk_dsp 3.084 to 3.411 ns at ss, crossing offset 0.075 ns over 142 pairs),
hold-table (1,429 buffers, 1.36%), check-floorplan and scan-shift. The idle
stretch took 3.017 mW at tt, 17.2% of the baseline.

The sign-off command passed every check up to ir but electrical, which failed
as in run 22 and for the same reason: the ECO had built the clk_ring line
again, and its weak first cell drove the wire to the tree's root buffer at
0.62 ns. This run's draw of mutants moved with the changed expressions of the
burst enables, and the check passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 374 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_0__00450_/A 0.6193 ns (at most 0.5), clock_delay_ring_073464/X 0.6193 ns (at most 0.5)
   PASS  mutants      2 of 2 items passed, 1128 s
           note: survivor 0 (all), survivor 1 (all), survivor 7 (all), survivor 24 (all)
           note: survivor 95 (control), survivor 102 (control), survivor 105 (control)

Survivors 1, 24 and 102 are on the burst enables, as in run 22; 95 and 105
are release 1.0's 95 and 104 under new numbers. The run was stopped after ir,
once the flow's mend for the line was in (run 24).

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
   * - setup and hold at ss, tt, ff, flow's report (func)
     - +0.151, +2.072, +2.505 ns; +0.643, +0.291, +0.156 ns
     - +0.496, +2.118, +2.420 ns; +0.608, +0.282, +0.155 ns
   * - clk_sym insertion at ss
     - 3.186 to 3.318 ns
     - 3.254 to 3.416 ns
   * - clk_dsp insertion at ss
     - 3.163 to 3.398 ns
     - 3.084 to 3.411 ns
   * - crossing offset at ss
     - 0.064 ns
     - 0.075 ns
   * - hold buffers
     - 1,175, 1.17%
     - 1,429, 1.36%
   * - idle power at tt
     - 2.880 mW
     - 3.017 mW
