Run 44: release 2.1, the reset mends, make signoff from a clean checkout
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` of commit 2e3fbf2 in a fresh clone with an empty ``build/``,
on 15 cores, in 43.7 minutes (a mutation run of the same tree and the hand-off views of the working
build ran beside it). It built the 112-lane grade from the sources to GDS, ran the sign-off command
with the grade's configuration and then the eight project checks on the final stage. The working
build, made from the same sources before the commit, has the same final DEF (sha256
d87b2e100a1b...), so the project checks and power figures of the working build below are of this
layout too.

::

   SIGNOFF OPEN murter_rft_fast (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   9 passed, 0 failed

Cause and fix
-------------

Two reset faults at the ports were in the RTL that both grades share, and so in every release up to
2.0. At power-up the tap port flops of the writeback and the reset-state chains that clear them
hold arbitrary values for two clk_sym edges, and in about half of the power-up states tap_req was
high on edge 1, or on edges 1 and 2, with any address and data, while rst_sym_n was asserted. And a
rst_dsp_n pulse shorter than a clk_dsp cycle can leave the clk_sym view of it low on one edge only.
A start beat registered on the edge before opened a window on that edge, because ready is cleared
by the same edge, and the window was never lost, because the loss needed the view low on a later
edge. Its burst ran in full and was counted complete.

tap_req now also takes rst_sym_n's synchronized reset as an asynchronous clear (89edd0b). The
reset-state chains stay edge-only, since they also clear the crossing launch flops, which must
change only on an edge that timing covers. The capture unit keeps the view of the previous edge and
ends a window opened on the reset edge one edge later, lost with cause 00, before the writeback can
raise a request. The meetings bench got three runs for this (2e3fbf2). On the RTL before the mend
``power_up`` fails from all ones and from seeds 1, 4 and 7, and ``dsp_pulse`` fails 64 of its 72
trials with the start beat on E2::

   ERROR 27000 power_up: tap_req sampled 1 on clk_sym edge 1 with rst_sym_n asserted (tap_we 1, tap_addr 1ff, tap_wdata ffff)
   ERROR 3514156000 dsp_pulse: cap_start on E2 after a 2 ns rst_dsp_n pulse 13 edges after a burst, E0 16 ns
     after an aligned edge: a tap request rose 78.5 ns after rst_dsp_n fell, then 448 reads and 448 writes

With the mend both pass at 112 and 56 lanes, and ``sym_pulse`` (48 short rst_sym_n pulses during
reads and passes, after which the clk_dsp side must recover) passes on both RTLs.

The layout is a new run of the unchanged flow. Synthesis of the new RTL came out with 36,322 cells
against 37,391 and an estimated miss of 0.46 ns against 0.34 ns, and placement repair then added
more buffers (16,666 buffer and delay cells in the final netlist against 12,129, counted on run 43's
layout rebuilt from 6aaf6e1 on this machine, bit for bit), so the cell area
grew 4.9% and the setup slack fell from +0.599 to +0.469 ns. Global routing ended again with one
track of overflow on one gcell edge, which detailed routing cleared.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 43 (release 2.0)
     - run 44 (release 2.1)
   * - setup, func ss / tt / ff
     - +0.599 / +2.071 / +2.384 ns
     - +0.469 / +2.067 / +2.378 ns
   * - setup, shift ss / tt / ff
     - +4.232 / +13.413 / +16.595 ns
     - +4.064 / +13.448 / +16.638 ns
   * - hold, func and shift, ss / tt / ff
     - +0.636 / +0.264 / +0.135 ns
     - +0.641 / +0.268 / +0.136 ns
   * - hold buffers
     - 1,466, 1.18%
     - 1,339, 0.97%
   * - insertion at ss, clk_sym / clk_dsp
     - 3.316 to 3.429 / 3.155 to 3.422 ns
     - 3.271 to 3.384 / 3.124 to 3.426 ns
   * - skew at ss (worst domain)
     - 0.270 ns
     - 0.302 ns (clk_dsp, and scan_clk in shift)
   * - crossing offset at ss
     - 0.045 ns over 142 pairs
     - 0.020 ns over 142 pairs
   * - clock slew at tt
     - 113 ps
     - 117 ps
   * - static IR drop
     - 1.27%
     - 1.28%
   * - power on the workload at tt
     - 123.35 mW, 142.5 uJ
     - 125.02 mW, 144.4 uJ
   * - energy of an eight-pass burst at tt
     - 90.4 uJ (97.33 mW over 928.9 us)
     - 92.1 uJ (99.17 mW over 928.9 us)
   * - power between bursts at tt
     - 2.929 mW, 16.7%
     - 3.115 mW, 17.8%
   * - cells synthesized (sign-off) / placed
     - 37,384 / 68,691
     - 36,315 / 74,659
   * - standard-cell area
     - 747,593 um2
     - 783,942 um2
   * - utilization at the floorplan / at sign-off
     - 48.4% / 53.8%
     - 48.4% / 54.5%
   * - spares
     - 152 clusters, 2.37%
     - 155 clusters, 2.30%, every cell within 150 um
   * - scan chains
     - 8, 11,538 flops
     - 8, 11,539 flops
   * - mutants, all / control
     - 25 of 30 (pending) / 18 of 20
     - 25 of 30 (pending) / 18 of 20

Worst paths of sign-off's timing:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
     - mode, corner
   * - setup
     - +0.469
     - u_engine.lane_group[7].lane[3].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[7].lane[3].active.tap[0].gradient_register[10]$_DFFE_PP_
     - func, ss_100C_1v60
   * - setup
     - +0.472
     - u_engine.lane_group[14].lane[4].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[14].lane[4].active.tap[0].gradient_register[10]$_DFFE_PP_
     - func, ss_100C_1v60
   * - hold
     - +0.136
     - u_engine.group_gradient[11]$_DFF_PP0_
     - u_engine.group_add[11]$_DFF_PP0_
     - func and shift, ff_n40C_1v95

The mutation check drew the same 30 and 20 mutants as on run 43, and the same five survivors of the
30 remain (0, 1, 6, 11 and 26), so its row in ``signoff/pending`` stands as it was. The record check
renewed the grade's rows of ``runs/signoff.csv``. The first sign-off pass on the routed stage failed
antenna, as on every run, which the antenna fix stage then mends.

What failed or went unchecked: the mutation check as above. The 56-lane grade was not laid out: its
block ships as release 1.4's layout, which keeps both faults. The burst energy, power between bursts
and power figures are estimates, since the SRAMs have a typical view only.
