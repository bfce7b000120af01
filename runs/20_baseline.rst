Run 20: baseline of release 1.2, the folded sources through the unchanged flow
===============================================================================

``make signoff`` in a fresh clone of commit eb0731f with an empty build
folder, on 8 threads. Commit eb0731f holds release 1.1's function in the
sources (the next_step_shift patch folded into the RTL, model and testbench)
and the flow of release 1.0 with the two mends that this layout needed (a tap
in every long stretch of a row, and the delay line trims held to 0.45 ns of
slew). Its figures are the baseline of every target of release 1.2.

The layout built, and the project's checks passed (xcheck, scan-shift,
clock-report 15 of 15, hold-table, check-floorplan). The first sign-off
invocation inside that make stopped with ``SIGNOFF ERROR``, because its output
folder held files that sign-off had not written: an earlier sign-off run in
the same folder had been stopped when its clone was deleted and made again. The
sign-off command was then run again alone on the same layout, and failed only
record, since the new layout moved five recorded figures (cell area, wire
length, excepted endpoints, power and setup slack). A third run with
``--record`` wrote the new figures to runs/signoff.csv::

   PASS  bench        18 of 18 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 921 s
           note: survivor 0 (all), survivor 7 (all), survivor 95 (control), survivor 104 (control)
   PASS  rtl          7 of 7 items passed, 2522 s
           note: not a full proof: 73 of 28127 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3381 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS murter_rft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - baseline (run 20)
   * - setup at ss, sign-off
     - +0.808 ns
     - +0.544 ns
   * - hold, sign-off (worst corner)
     - +0.151 ns
     - +0.152 ns
   * - setup and hold at ss, tt, ff, flow's report (func)
     -
     - +0.473, +2.135, +2.425 ns; +0.693, +0.305, +0.158 ns
   * - clk_sym insertion at ss
     - 3.205 to 3.380 ns
     - 3.209 to 3.420 ns
   * - clk_dsp insertion at ss
     - 3.157 to 3.467 ns
     - 3.076 to 3.482 ns
   * - skew at ss (clk_sym, clk_dsp)
     - 0.175, 0.310 ns
     - 0.210, 0.406 ns
   * - crossing offset at ss
     - 0.027 ns (141 pairs)
     - 0.075 ns (141 pairs)
   * - hold buffers
     - 1,244, 1.30%
     - 1,204, 1.13%
   * - cell area, sign-off
     - 561,335 um2
     - 588,847 um2
   * - synthesized cells
     - 28,369
     - 28,009
   * - workload power at tt (estimate)
     - 117.6 mW
     - 120.04 mW

Idle power
----------

``make power-spell`` on this layout (with ``FLOW_BUILD`` pointing at its
files, after the commit that prints the burst's start beat) gave 17.541 mW
over the middle 30 us of a 60 us spell at tt. The breakdown is in the plan
(Power between bursts). 7.83 mW of it is the clk_sym and clk_dsp trees above
the 15 gates of release 1.1, and 6,440 of 9,083 registers see no edge. The
240 ns window that run 14 used, read on the same layout with ``make
power-idle``, gives 17.62 mW. The power run's eight-pass burst lasts 1.736 ms
from its start beat to the ack of its last write.

The average power over a 20 ms refresh period (plan, Power between bursts) is
then (120.04 mW x 1.736 ms + 17.541 mW x 18.264 ms) / 20 ms = 26.44 mW, of
which the time between bursts is 16.02 mW.

Not run here: the ``-bad`` targets, ``make handoff`` and CI, which ran on
commit eb0731f's working build and its landing. The SRAM figures rest on the
typical-only view and are estimates.
