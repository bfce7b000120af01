Run 30: release 1.2 sign-off from a clean checkout
==================================================

.. note::

   The commits that this record names at first did not land on main; their content was committed
   again as commit eff94fb (RTL and testbenches) and commit 3b1b517 (flow and checks), which build
   the same layout. The first names are kept as the run's own record.


``make signoff SIGNOFF_ARGS=--record`` of commit 867b5f7 in a clean checkout with an empty build
cache. Its ECO DEF equals run 29's (sha256 7b942d9a...).

Result: SIGNOFF FAIL, 27 passed; failed antenna and drc.

- drc: only the pending row's own finding, that nothing fails under the npc.2 row; the row is
  removed.
- antenna: one net, net46297 on met3 at hold63681/A, ratio 3097.45 against at most 2773.88. The
  hold buffer was put in by the ECO's hold repair after its antenna buffers, which are chosen from
  sign-off's report of the routed stage only.

Figures: 27,796 synthesized cells, die 5.2919e6 um2, cell area 5.8961e5 um2, wire 2.1075e6 um,
workload power 118.49 mW (goal at most 120.04), setup +0.530 ns, hold +0.074 ns, 57,983 timed
endpoints, 1,310 excepted, bench pass cycles 16,907.

Project checks of the same run: clock-report 15 of 15 (clk_sym 3.259 to 3.443 ns, clk_dsp 3.111 to
3.451 ns, crossing offset 0.050 ns at ss), hold-table (1,425 buffers, 1.35 % of cell area),
check-floorplan, scan-shift and power-spell (3.036 mW idle at tt, 17.3 % of the baseline, 8,571 of
9,094 registers stopped between bursts) pass.
