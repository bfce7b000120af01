Run 22: crossing lines sized with the pair before, and the first sign-off of the gates
========================================================================================

Run 21's RTL (commit 0a913f9) through the flow of commit 4d1cf73, whose
crossing lines choose the pair before the newest again with it, in a working
build on 8 threads.

The crossing lines came out at 3.286 ns against the 3.293 ns mean of the gated
clk_dsp tree, where run 21's had overshot to 3.413 ns, and the ECO's clock
rounds left the crossing branches at 3.334 ns. Every project check passed on
the final layout: clock-report 15 of 15 (clk_sym 3.186 to 3.318 ns, clk_dsp
3.163 to 3.398 ns at ss, crossing offset 0.064 ns over 142 pairs), hold-table
(1,175 buffers, 1.17%), check-floorplan, scan-shift (8 chains bit exact), the
hand-off views with ``make handoff-check`` (16 views read), and power-spell
(2.880 mW at tt, 16.4% of the baseline).

The sign-off command passed every check up to ir but two, electrical and
mutants:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 363 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_0__00450_/A 0.6649 ns (at most 0.5), clock_delay_ring_049461/X 0.6649 ns (at most 0.5)

   FAIL  mutants      1 of 2 items passed, 1242 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 1 (all): rtl/murter_rft.sv:174: sym_tail[3] inverted in 'sym_tail <= sym_tail - 4'd1;'
           note: survivor 24 (all): rtl/murter_rft.sv:213: bit 0 of the value after 'dsp_tail <= BURST_TAIL;' stuck at 0
           note: survivor 29 (all): rtl/murter_rft.sv:205: u_engine.cfg_req stuck at 1 in 'dsp_burst_on || cfg_req'
           note: survivor 102 (control): rtl/rft_capture.sv:226: 'valid_q || !ready || ...' inverted, in the logic of u_capture.active
           note: survivor 108 (control): rtl/murter_rft.sv:205: 'dsp_burst_on || cfg_req || cfg_ack || !dsp_running' stuck at 1

The ECO had built the clk_ring delay line again in its second clock round,
and the new line's first cell, a clkdlybuf4s50_1, drove the long wire to the
clk_ring tree's root buffer. The line was sized on the routed layout, where
the new net has no wires yet, and the next round trimmed only lines whose mean
was off target, so the slew was not seen before sign-off (mended in commit
0fafd92, run 24).

Five of the draw fell on the burst enables. Each changes only when a gate
opens or closes, which no port shows, and the testbench that sign-off runs
has no gate check, so none was caught, and the prover did not settle them as
equivalent within its time. Mutants 29, 102 and 108 keep a gate open between
bursts, which the gate check of ``make bench`` fails. Mutants 1 and 24 shorten
a hold count, which changes only how long a gate stays open after its last
cause. The run was stopped before lvs, rtl and drc, since the review's
findings had changed the RTL by then (run 23).

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - setup and hold at ss, tt, ff, flow's report (func)
     - +0.324, +2.103, +2.588 ns; +0.664, +0.295, +0.157 ns
     - +0.151, +2.072, +2.505 ns; +0.643, +0.291, +0.156 ns
   * - clk_sym insertion at ss
     - 3.293 to 3.509 ns (fail)
     - 3.186 to 3.318 ns
   * - clk_dsp insertion at ss
     - 3.187 to 3.478 ns
     - 3.163 to 3.398 ns
   * - skew at ss (clk_sym, clk_dsp)
     - 0.215, 0.291 ns
     - 0.131, 0.235 ns
   * - crossing offset at ss
     - 0.064 ns
     - 0.064 ns
   * - hold buffers
     - 1,375, 1.25%
     - 1,175, 1.17%
   * - idle power at tt
     - 2.881 mW
     - 2.880 mW
