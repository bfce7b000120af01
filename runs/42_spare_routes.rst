Run 42: spare routes round the SRAMs, first whole sign-off of the grade (working build)
=====================================================================================

Run 41's flow with the spare planner counting the points of long routes that cross an SRAM at the
macro's nearest edge (commit af20e0d). The planner placed 152 clusters. Sign-off ran whole on it,
with the grade's configuration, and the project ran every check of ``make signoff``.

Sign-off
--------

::

   PASS  bench        18 of 18 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 204 s
   FAIL  mutants      1 of 2 items passed, 610 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL murter_rft_fast (not signed off): 28 passed; failed: mutants, record;
   not applicable: frozen, rebuilt, levels, faults

Every layout, timing and logic group passed. The record failed because runs/signoff.csv has no row of
the grade yet, which a run with ``--record`` writes. The mutation check caught 25 of the 30 mutants of
its all-modules draw, one short of the 85%, and 18 of 20 in control logic. The survivors of the
all-modules draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 0
     - a constant bit of the window writer's lower-half byte mask inverted
   * - 1
     - bit 3 of the clk_sym burst gate's tail count inverted in its decrement
   * - 6
     - the port 0 read capture of rft_tap_sram taken on write cycles too
   * - 11
     - the test enable of lane group 8's clock gate held at 1
   * - 26
     - bit 0 of the clk_dsp burst gate's tail length held at 0

The draw moved with the grade's RTL, so these are not release 1.4's survivors, although 1 and 6 match
mutants of earlier draws (the design review, Surviving mutants of release 1.0). The whole run took
26.6 minutes, 26.4 of them in DRC, which runs beside the other groups.

Project checks
--------------

All passed: the floorplan check (48.4% against the grade's 48.4%, u_tap_sram at its listed move),
the spare check (152 clusters, 2.37%, every cell within 150 um of a complete cluster), the clock report
(15 of 15 targets), the hold table (1,466 buffers, 1.18%, each in a path class), scan shift (8 chains
bit exact), scan capture (27 gates, 32,942 gated bits, none wrong), the four-state reset check and
the power between bursts (2.929 mW, 16.7% of the baseline). The hand-off views were written and read
back (16 views), and ``make power-burst`` gave 97.33 mW at tt over the 928.9 us eight-pass burst,
90.4 uJ, against 155.1 uJ for release 1.4's layout on the same power run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - run 42
   * - setup at ss, func / shift (sign-off)
     - +0.717 / +4.224 ns
     - +0.599 / +4.232 ns
   * - hold, ss / tt / ff (sign-off)
     - +0.571 / +0.259 / +0.150 ns
     - +0.636 / +0.264 / +0.135 ns
   * - standard-cell area
     - 747,770 um2
     - 747,593 um2
   * - hold buffers
     - 1.34%
     - 1.18%
   * - spares
     - reach 183.6 um
     - 152 clusters, 2.37%, every cell within 150 um
   * - IR drop
     - 1.28%
     - 1.27%
   * - power, workload
     - 124.06 mW
     - 123.35 mW

Worst paths of sign-off's timing:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
     - group
     - mode, corner
   * - setup
     - +0.599
     - u_rate_buffer.u_handoff_beat.held_word[80]$_DFFE_PP_
     - u_rate_buffer.u_handoff_beat.dst_word[80]$_DFF_P_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.716
     - u_rate_buffer.u_handoff_beat.held_word[87]$_DFFE_PP_
     - u_rate_buffer.u_handoff_beat.dst_word[87]$_DFF_P_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.719
     - u_engine.lane_group[14].lane[3].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[14].lane[3].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - hold
     - +0.135
     - u_engine.tap_addr_wait[0][3]$_DFF_P_
     - u_engine.tap_addr_wait[1][3]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
   * - hold
     - +0.135
     - u_engine.tap_addr_wait[0][3]$_DFF_P_
     - u_engine.tap_addr_wait[1][3]$_DFF_P_
     - scan_clk
     - shift, ff_n40C_1v95
   * - hold
     - +0.144
     - u_engine.tree[1].node[453]$_DFF_P_
     - u_engine.tree[1].node[454]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
