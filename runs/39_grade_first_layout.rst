Run 39: first layout of the 112-lane grade (working build, not signed off)
==========================================================================

Commit 09ca301 (engine at one pair-symbol a cycle with the split accumulator), built with
``make final`` (GRADE fast, build/fast) and the flow of release 1.4 unchanged. Sign-off ran only its
layout and timing groups, with the 56-lane configuration pointed at the build
(``-D flow=build/fast``), because the grade's design file did not exist yet. Its figures are sign-off's
where they say so and the flow's otherwise.

Synthesis and placement
-----------------------

Synthesis gave 37,391 cells (11,786 registers) and 523,288 um2 of standard cells, and the floorplan
48.4% utilization in release 1.0's core. The worst path at ideal clocks was the adder tree's first
level (-0.90 ns before repair). At detailed placement, with scan flops, clock gates, OCV and
uncertainty in, the worst setup slack was +0.209 ns, on the accumulator's high half::

   Startpoint: u_engine.lane_group[14].lane[0].active.split.carry_pending[1]$_DFF_P_
   Endpoint: u_engine.lane_group[14].lane[0].active.tap[0].gradient_register[23]$_DFFE_PP_
   worst slack max 0.209

The same report showed the one electrical miss of the run, on the new read port::

   u_tap_sram.u_macro/dout1[17]            0.03    0.03   -0.00 (VIOLATED)

What failed
-----------

Sign-off's groups passed but antenna::

   FAIL  antenna      0 of 1 items passed, 128 s
           fail nets: 1 nets break an antenna rule: _30192_ on met4 at
           u_reset_sync_dsp.g_crossing.u_crossing_sync.first_stage$_DFF_PN0_/D (ratio 4035.22, at most 2773.88)
   figures: ... power_mw=125.27 period_ns=12 setup_slack_ns=0.74465 hold_slack_ns=0.14941

The net is a tie cell's output. Global placement left the tie cell at (1415.9, 1330.1) while the
crossing region drew its one register to (1412.2, 968.3), and the ECO's antenna buffers pass over tie
nets. The floorplan check failed three rules: the utilization against the 56-lane sizing figure of
46%, and the north and east edges of u_tap_sram, whose port 1 pins are now used but face tie bands of
21.9 and 20.2 um instead of 60 um channels.

Fixes for run 40: u_tap_sram moves into the core by (-40.48, -40.80) um, whole met4 and met3 pitches
(flow/macro_moves.txt, held by the floorplan check), tie cells are moved beside their loads before
legalization, and the floorplan check takes the grade's planned 48.4%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 39
   * - setup at ss, func / shift (flow)
     - +0.681 / +6.284 ns
   * - hold, ss / tt / ff (flow)
     - +0.617 / +0.280 / +0.151 ns
   * - setup / hold (sign-off)
     - +0.745 / +0.149 ns
   * - hold buffers
     - 8,587 um2, 1.09% of 788,965 um2
   * - clock trees at the tree stage, ss
     - clk_dsp 3.294 ns mean, 0.147 ns spread; clk_sym 3.318 ns, 0.172 ns
   * - power, workload (sign-off)
     - 125.27 mW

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
     - +0.745
     - u_engine.lane_group[8].lane[0].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[8].lane[0].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.758
     - u_engine.lane_group[4].lane[0].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[4].lane[0].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.764
     - u_engine.lane_group[0].lane[2].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[0].lane[2].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - hold
     - +0.149
     - u_engine.tree[1].node[480]$_DFF_P_
     - u_engine.tree[1].node[482]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
   * - hold
     - +0.149
     - u_engine.tree[1].node[480]$_DFF_P_
     - u_engine.tree[1].node[482]$_DFF_P_
     - scan_clk
     - shift, ff_n40C_1v95
   * - hold
     - +0.151
     - u_writeback.rdata_q[0]$_DFF_P_
     - u_handoff_command.held_word[0]$_DFFE_PP_
     - clk_sym
     - func, ff_n40C_1v95
