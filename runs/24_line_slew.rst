Run 24: the line slew mend, and the first complete sign-off of the gated layout
================================================================================

The RTL after the review (commit e2da851) through the flow of commit 0fafd92,
whose ECO trims a root or crossing line that breaks the 0.45 ns slew bound
even when its mean is on target, and gives a line built again on the routed
layout no single-strength cell at its tree end. In a working build on 8
threads. The ECO built the clk_ring line again in its second round, as in runs
22 and 23, and this time with a clkdlybuf4s25_2 at the tree end, and the
sign-off's electrical check passed.

The project's checks all passed: clock-report 15 of 15 (clk_sym 3.254 to 3.416
ns, clk_dsp 3.084 to 3.412 ns at ss, skew 0.163 and 0.328 ns, crossing offset
0.078 ns at ss, 0.037 ns at tt and 0.022 ns at ff over 142 pairs), hold-table
(1,411 buffers, 1.35%), check-floorplan, scan-shift (8 chains of 1,109 or
1,110 flops, bit exact), ``make handoff`` with ``make handoff-check`` (16
views) and power-spell (3.012 mW at tt, 17.2% of the baseline).

The whole sign-off run failed three checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3071 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1809.10, 1048.36) in murter_rft
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 120.46 (at most 120.04)
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 1279, recorded as 1292 (within 0.02)
           fail wire_length_um: 2.1683e+06, recorded as 2.1122e+06 (within 4.22e+04)
   SIGNOFF FAIL murter_rft (not signed off): 27 passed; failed: drc, goals, record; not applicable: frozen, rebuilt, levels, faults

* npc.2: an and2_0 mirrored by the placer (orientation S) abutted an o21ai_0
  at (1806.88, 1047.2) and (1809.18, 1047.2). The kit's o21ai_0 is one of the
  cells that break npc.2 beside a tie cell, which the flow already pads, so
  o21ai_0 now takes a free site on each side at every legalization too (568
  cells on this layout).
* Workload power: 0.42 mW (0.35%) over the baseline's. The workload run is
  almost all burst, so the burst gates save nothing there, while the gates,
  the enables and 207 more hold buffers cost a little. During a burst's
  passes (about 93% of an eight-pass burst) the capture unit's 267 registers have no
  work, but the clk_sym burst gate is open for the writeback. A third gate,
  below the clk_sym burst gate, now stops the capture unit through the passes
  (commit 830f7f9).
* Record: the layout moved two recorded figures, as any new layout does; the
  release run renews the record.

The mutant draw passed (26 of 30 and 17 of 20; survivors 0, 1, 7, 24, 95, 102
and 105), and again with the gate testbench added as a second bench (the same
survivors). With that bench's clock gate check in the sign-off's file list,
the unmutated runs failed, since the mutation check reads the RTL with the
gate wrapper's instances dissolved, so sign-off runs the bench without the
check (commit 0dad28c).

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (run 20)
     - run 24
   * - setup, hold at ss (sign-off; hold at the worst corner)
     - +0.544, +0.152 ns
     - +0.571, +0.147 ns
   * - clk_sym insertion at ss
     - 3.209 to 3.420 ns
     - 3.254 to 3.416 ns
   * - clk_dsp insertion at ss
     - 3.076 to 3.482 ns
     - 3.084 to 3.412 ns
   * - crossing offset at ss
     - 0.075 ns (141 pairs)
     - 0.078 ns (142 pairs)
   * - hold buffers
     - 1,204, 1.13%
     - 1,411, 1.35%
   * - cell area, sign-off
     - 588,847 um2
     - 594,890 um2
   * - synthesized cells
     - 28,009
     - 28,101
   * - workload power at tt
     - 120.04 mW
     - 120.46 mW
   * - idle power at tt
     - 17.541 mW
     - 3.012 mW
   * - registers stopped between bursts
     - 6,440 of 9,083
     - 8,571 of 9,094
