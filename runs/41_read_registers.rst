Run 41: SRAM read registers in front of their pins (working build, not signed off)
=================================================================================

Run 40's flow with every register that an SRAM data output drives moved in front of its pin before
repair (239 moved, the 32 port 1 read registers of u_tap_sram into the north channel), a face cluster
for port 1's data pins at (2400.1, 1861.8), and the hold table passing over branches that end on an
output that drives nothing. Sign-off ran the same 18 groups as in run 40, and all passed::

   figures: synth_cells=37384 ... cell_area_um2=7.4777e+05 ... power_mw=124.06 period_ns=12
   setup_slack_ns=0.71743 hold_slack_ns=0.15007
   SIGNOFF PARTIAL murter_rft_fast (not signed off): 18 passed

The hold table passed (1,784 hold buffers, 9,983 um2, 1.34%, each in a path class), and its failing
copy still found the buffers whose only branch ends on an inverter that drives nothing. The floorplan
check and the clock report passed. The spare check still failed on reach, now by less::

   FAIL reach: 66546 of 66564 function cells within 150 um of a complete cluster, worst 183.6 um (ANTENNA_13644)
     ANTENNA_13644 at (2753.6, 1641.5), 183.6 um
     load_slew51682 at (2774.5, 1576.2), 179.2 um
     ANTENNA_14301 at (2138.5, 1831.9), 175.1 um

The cells left are buffers and diodes that repair put on port 1's address nets in the east channel of
u_tap_sram and at the west end of its north channel. The spare planner counts the L-shaped routes of
long connections as places where repair will put buffers, but it dropped every point of a route that
fell inside an SRAM, so the channels that such routes really take round u_tap_sram had no target. From
run 42 on, those points count at the macro's nearest edge.

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - run 41
   * - setup at ss, func / shift (flow)
     - +0.634 / +7.468 ns
     - +0.652 / +4.006 ns
   * - hold at ff (flow)
     - +0.118 ns
     - +0.153 ns
   * - setup / hold (sign-off)
     - +0.701 / +0.102 ns
     - +0.717 / +0.150 ns
   * - standard-cell area (sign-off)
     - 748,903 um2
     - 747,770 um2
   * - hold buffers (flow)
     - 1.23%
     - 1.34%
   * - spares
     - 141 clusters, 2.19%, reach 213.0 um
     - reach 183.6 um (the count was not kept)
   * - power, workload
     - 126.03 mW
     - 124.06 mW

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
     - +0.717
     - u_engine.lane_group[15].lane[2].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[15].lane[2].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.720
     - u_engine.lane_group[14].lane[3].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[14].lane[3].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - setup
     - +0.752
     - u_engine.lane_group[13].lane[2].active.tap[0].gradient_register[0]$_DFFE_PP_
     - u_engine.lane_group[13].lane[2].active.tap[0].gradient_register[10]$_DFFE_PP_
     - clk_dsp
     - func, ss_100C_1v60
   * - hold
     - +0.150
     - u_engine.tap_addr_wait[0][0]$_DFF_P_
     - u_engine.tap_addr_wait[1][0]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
   * - hold
     - +0.150
     - u_engine.tap_addr_wait[0][0]$_DFF_P_
     - u_engine.tap_addr_wait[1][0]$_DFF_P_
     - scan_clk
     - shift, ff_n40C_1v95
   * - hold
     - +0.151
     - u_engine.tree[1].node[480]$_DFF_P_
     - u_engine.lane_group[12].lane[0].active.product[1]$_DFF_P_
     - clk_dsp
     - func, ff_n40C_1v95
