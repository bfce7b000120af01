Run 33: layout of the scan_en test enable, before the spares (working build, not signed off)
============================================================================================

Commits 5fd0116 (every clock gate's test enable on scan_en), 430c8a4 (ECO rounds) and 77073d5
(scan_en pin net and routed delay lines). The build is the flow to 9_fix on release 1.2's outline,
without spare cells, and sign-off ran only its timing groups on it.

ECO rounds that did not end
---------------------------

The first full flow of the new netlist stopped in the ECO stage::

   eco: round 1: crossing branches mean 3.343 ns, spread 0.195 ns
   clock: crossing leaf pairs balanced to 3.311 ns, branch mean 3.310 ns, spread 0.186 ns
   ...
   eco: round 6: crossing branches mean 3.316 ns, spread 0.210 ns
   Error: eco.tcl, 270 eco: clock rounds changed cells in each of 6 rounds

Each round balanced the crossing branches again, because their spread stayed above
``crossing_spread`` (0.12 ns), and each balancing swapped cells without narrowing it. The clock
pair report of the routed stage (``make clock-pairs CHECK_STAGE=7_route``) showed why: the leaf
wires reach 50 to 90 um from their buffers on this placement, and every pair had its clk_dsp
register 0.085 to 0.095 ns after its clk_sym partner, an offset that sits above the branches and that
the ECO's root evening treats after the rounds. We now take a balancing that narrows the spread by
less than ``crossing_spread_gain`` (0.02 ns) as the end of branch balancing for the stage. The rounds
then ended in round 4, and the worst crossing pair of the final stage was 0.063 ns.

Sign-off's timing groups
------------------------

``signoff run --only slack,electrical,clocks,constrained,sdc,exceptions,crossings,structure`` on
that layout passed everything but electrical::

   fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0__00450_/A 0.8437 ns (at most 0.5)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

scan_en now drives the clock gates' test enables as well as the scan flops. The placement stage
leaves it behind one buffer, but the tree stage's timing repair rebuffered the pin net and hung
u_burst_gate_dsp's SCE straight on it. The pin net is now marked dont_touch once repair_design has
buffered it.

The slew was on the clk_ring root. The tree builder placed the ring tree's root buffer 443 um north
of the clock mux, and the ECO rebuilt the ring's delay line with a buf_2 driving that wire, because
a line rebuilt on the routed layout is timed without the wires of its new nets. Driven by a
clkbuf_4 the same pin read 0.512 ns. The cell that drives the tree from a rebuilt line now takes a
size of 8 or more. With both fixes the same three groups pass::

   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        45 of 45 items passed, 82 s
   PASS  clocks       13 of 13 items passed, 161 s
   figures: period_ns=12 setup_slack_ns=0.50019 hold_slack_ns=0.12469

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.2)
     - run 33
   * - setup at ss, sign-off
     - +0.530 ns
     - +0.500 ns
   * - hold, sign-off (worst corner and mode)
     - +0.074 ns
     - +0.125 ns
   * - worst crossing pair at ss, flow
     - 0.050 ns
     - 0.048 ns
   * - standard-cell area, flow
     - 589,620 um2
     - 578,718 um2
   * - hold buffers, flow
     - 1.35%
     - 1.21%

The project checks but scan capture and the power-spell figure were not run on this layout, which
has no spares and is not a release. ``make scan-capture`` passed on the 4_detail, 7_route and
9_fix netlists of the build with the ECO fix, before the two later fixes (the project checks, Scan
capture).

A whole sign-off run of the final layout (``signoff run`` with its own output folder, 24 minutes,
drc 1,136 s) then ended::

   SIGNOFF FAIL murter_rft (not signed off): 29 passed; failed: record; not applicable: frozen,
   rebuilt, levels, faults
   fail excepted_endpoints: 1256, recorded as 1310 (within 0.02)
   figures: ... cell_area_um2=5.7872e+05 ... power_mw=116.88 period_ns=12 setup_slack_ns=0.50019
   hold_slack_ns=0.12469 ...

The record holds run 32's figures, so only the record check failed, on the count of endpoints under
exceptions, which the new test enables change. Every other group passed, gatesim, equiv, mutants
and drc included.
