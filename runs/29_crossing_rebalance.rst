Run 29: the crossing branches balanced again after new routes
============================================================

.. note::

   The commits that this record names at first did not land on main; their content was committed
   again as commit eff94fb (RTL and testbenches) and commit 3b1b517 (flow and checks), which build
   the same layout. The first names are kept as the run's own record.


Run 28's flow with the crossing branches balanced again in the ECO's clock
rounds, in a working build on 8 threads.

The first attempt balanced them in every round until a round changed no cell.
The spread fell to 0.08 to 0.10 ns from the second round on, but each round
still swapped a few cells and the next route moved them again, so the ECO
stopped after six rounds:

.. code-block:: text

   eco: round 3: crossing branches mean 3.327 ns, spread 0.083 ns
   eco: round 6: crossing branches mean 3.335 ns, spread 0.085 ns
   Error: eco.tcl, 401 eco: clock rounds changed cells in each of 6 rounds

The second attempt (commit 813335b) balances them in the first round and then
only while they spread wider than 0.12 ns, above the 0.07 to 0.10 ns that the
balancing reached on routed wires in the first attempt. The second round
balanced them from 0.173 to 0.085 ns, and the third changed nothing:

.. code-block:: text

   eco: round 2: crossing branches mean 3.337 ns, spread 0.173 ns
   clock: crossing leaf pairs balanced to 3.332 ns, branch mean 3.326 ns, spread 0.085 ns
   eco: round 3: crossing branches mean 3.327 ns, spread 0.083 ns
   eco: round 3 changed no line cell, clock rounds end

The project's checks on this layout:

.. code-block:: text

   PASS insertion clk_sym func ss: 3.259 to 3.443 ns, mean 3.349 (3.0 to 3.5)
   PASS insertion clk_dsp func ss: 3.111 to 3.451 ns, mean 3.313 (3.0 to 3.5)
   PASS crossing offset ss: +0.050 ns over 142 pairs (at most 0.1)
   clock-report PASS: 15 of 15 targets met
   hold-table PASS: 1425 hold buffers, 7973 um2, 1.35% of standard-cell area (at most 8%), each in a path class
   scan-shift PASS: 8 chains of 8_eco shift bit exact
   floorplan check: PASS (0 failed), with the die, 7 SRAMs and 165 signal pins at the outline table's
   power target: 3.036 mW is 17.3% of the baseline's 17.541 mW (at most 25%): PASS
   handoff-check PASS: 16 views read without error, 165 of 165 signal pins at the outline table's shapes

The bad inputs of the layout checks ran on it too: check-floorplan-bad,
clock-report-bad, handoff-check-bad and scan-shift-bad pass. scan-shift-bad
first could not make its bad netlist, since timing repair had put an inverter
pair on scan_in[3], which the chain cutter did not follow; with the cutter
mended (commit f5cb74e) the cut chain 3 is found with 67 wrong bits.

The capture gate's clock-gating check, read with the timer on this layout and
the flow's extraction, has +2.465 ns of hold slack at ss (cap_valid, padded by
hold repair), +1.511 ns at tt, +0.972 ns at ff, and +6.316 ns of setup slack
at ss. Run 30 is the same flow from a clean checkout.
