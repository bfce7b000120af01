Run 40: u_tap_sram moved and tie cells beside their loads (working build, not signed off)
========================================================================================

Run 39's flow with u_tap_sram placed (-40.48, -40.80) um from its release 1.0 place, so that the
north and east edges, where port 1 has its pins, face channels of 62.7 and 60.7 um, and with every
tie cell moved beside its loads before legalization (87 moved). Sign-off ran its logic, layout and
timing groups with the grade's configuration, and the project ran its floorplan, spare, clock and
hold checks.

Results
-------

All 18 groups that ran passed, the antenna check included::

   PASS  antenna      1 of 1 items passed, 174 s
   PASS  slack        45 of 45 items passed, 134 s
   PASS  ir           2 of 2 items passed, 343 s
   figures: synth_cells=37384 ... cell_area_um2=7.489e+05 ... power_mw=126.03 period_ns=12
   setup_slack_ns=0.70081 hold_slack_ns=0.10182
   SIGNOFF PARTIAL murter_rft_fast (not signed off): 18 passed

The floorplan check and the clock report passed (clk_dsp skew 0.088 ns at ff, scan_clk 0.270 ns at
ss). Two project checks failed:

- The spare check's reach: 18 of 66,031 function cells stood more than 150 um from a complete
  cluster, the worst 213.0 um, all in the new east channel of u_tap_sram. They were slew buffers on
  the port 1 data nets. The placer had put the 32 read registers of port 1 beside the engine, south
  of the macro, and each dout1 net ran from the north edge round the macro's east side, through 39
  buffers in all.
- The hold table: one hold buffer on scan_in[5] was left unclassified, because its input buffer
  also feeds one of the router's antenna load buffers, whose output drives nothing, and the check
  took that dead end for a load outside its classes.

Fixes for run 41: every register that an SRAM data output drives is moved in front of its pin, just
outside the macro, before repair; the spare planner gives port 1's data pins a face cluster of their
own in the north channel; and the hold table passes over a branch that ends on an output that drives
nothing, when the buffer has a class through another branch.

.. list-table::
   :header-rows: 1

   * - figure
     - run 39
     - run 40
   * - worst setup at detailed placement, ideal clocks
     - +0.209 ns
     - +0.339 ns
   * - setup at ss, func / shift (flow)
     - +0.681 / +6.284 ns
     - +0.634 / +7.468 ns
   * - hold at ff (flow)
     - +0.151 ns
     - +0.118 ns
   * - setup / hold (sign-off)
     - +0.745 / +0.149 ns
     - +0.701 / +0.102 ns
   * - standard-cell area (sign-off)
     - 788,965 um2
     - 748,903 um2
   * - hold buffers (flow)
     - 1.09%
     - 1.23%
   * - IR drop
     - not run
     - 1.31%
   * - power, workload
     - 125.27 mW
     - 126.03 mW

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
     - +0.701
     - u_engine.lane_group[14].lane[3].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[14].lane[3].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.736
     - u_rate_buffer.u_handoff_beat.held_word[87]$_DFFE_PP_
     - u_rate_buffer.u_handoff_beat.dst_word[87]$_DFF_P_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.743
     - u_engine.lane_group[6].lane[1].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[6].lane[1].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - hold
     - +0.102
     - u_handoff_command.held_word[11]$_DFFE_PP_
     - u_handoff_command.dst_word[11]$_DFF_P_
     - scan_clk
     - shift, ff_n40C_1v95
   * - hold
     - +0.106
     - u_handoff_command.held_word[11]$_DFFE_PP_
     - u_handoff_command.dst_word[11]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
   * - hold
     - +0.110
     - u_writeback.rdata_q[3]$_DFF_P_
     - u_handoff_command.held_word[3]$_DFFE_PP_
     - clk_sym
     - func, ff_n40C_1v95
