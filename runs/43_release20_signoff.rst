Run 43: release 2.0, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` of commit 8eab04d in a fresh clone with an empty ``build/``,
on 15 cores, in 29.9 minutes. It built the 112-lane grade from the sources to GDS, its ECO and antenna
fix stages included, ran the sign-off command with the grade's configuration, and then the eight
project checks on the final stage. The final DEF equals run 42's (sha256 ace97ad70428...).

::

   SIGNOFF OPEN murter_rft_fast (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   9 passed, 0 failed

Every check of sign-off passed but the mutation check over all modules, 25 of 30 caught against a bar
of 26, which stands in signoff/pending with its reason (design review, Surviving mutants of release
2.0). The control draw passed with 18 of 20. The record check wrote the grade's first rows in
runs/signoff.csv. The lock check passed in this clone, which had the lock beside it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 38 (release 1.4)
     - run 43 (release 2.0)
   * - setup, func ss / tt / ff
     - +0.581 / +2.118 / +2.408 ns
     - +0.599 / +2.071 / +2.384 ns
   * - setup, shift ss / tt / ff
     - +8.218 / +15.535 / +17.858 ns
     - +4.232 / +13.413 / +16.595 ns
   * - hold, func ss / tt / ff
     - +0.507 / +0.194 / +0.091 ns
     - +0.636 / +0.264 / +0.135 ns
   * - hold, shift ss / tt / ff
     - +0.504 / +0.193 / +0.091 ns
     - +0.636 / +0.264 / +0.135 ns
   * - hold buffers
     - 1,346, 1.28%
     - 1,466, 1.18%
   * - insertion at ss, clk_sym / clk_dsp
     - 3.299 to 3.378 / 3.128 to 3.421 ns
     - 3.316 to 3.429 / 3.155 to 3.422 ns
   * - skew at ss (worst domain)
     - 0.294 ns
     - 0.270 ns (scan_clk in shift)
   * - crossing offset at ss
     - 0.072 ns
     - 0.045 ns over 142 pairs
   * - static IR drop
     - 1.36%
     - 1.27%
   * - power on the workload at tt
     - 118.85 mW, 245.2 uJ over 2.063 ms
     - 123.35 mW, 142.5 uJ over 1.155 ms
   * - energy of an eight-pass burst at tt
     - 155.1 uJ (89.35 mW over 1,736.0 us)
     - 90.4 uJ (97.33 mW over 928.9 us)
   * - power between bursts at tt
     - 3.007 mW, 17.1%
     - 2.929 mW, 16.7%
   * - cells synthesized / placed
     - 27,794 / 57,782
     - 37,384 / 68,691
   * - standard-cell area
     - 604,774 um2
     - 747,593 um2
   * - utilization at the floorplan / at sign-off
     - 46.0% / 51.0%
     - 48.4% / 53.8%
   * - cycles of one pass / eight passes to the first write
     - 16,907 / 137,341
     - 8,499 / 70,077
   * - spares
     - 145 clusters (139 complete after release 1.4's fix)
     - 152 clusters, 2.37%, every cell within 150 um
   * - scan chains
     - 8, 8,883 flops
     - 8, 11,538 flops
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 25 of 30 (pending) / 18 of 20

The burst energies come from ``make power-burst`` on each final layout (release 1.4's is run 38's
metal-only layout, in a copy of its build), the other power figures from sign-off and ``make
power-spell``. Release 1.4's shift setup was wider because its chains were shorter. What failed or
went unchecked: the mutation check as above, and the 56-lane build of this tree, which was not laid
out (release 1.4's layout ships for that grade).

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
