Run 18: first release 1.1 ECO and its sign-off
===============================================

The first full pass of the next_step_shift ECO on release 1.0's final
database, with the RTL and model patch but still with the 1.0 testbench, and a
whole sign-off run of the ECO configuration on 8 threads. It decided the shape
of the ECO's route stage and added a fix stage.

Patch and route
---------------

The patch stage built 18 registers and 509 cone cells and swept 427 cells (395
logic cells and 32 diodes). Its first version took 8 minutes, nearly all of it
in list searches over every instance, and stopped twice: the fill left no free
site for legalization (DPL-0038), and the chain trace met a hold buffer of
another cell type than it knew. Fill now comes out before legalization and
goes back after routing, and a buffer is told by its pins. The stage then ran
in 10 seconds.

Before repair, the extracted routed patch had -0.759 ns of setup at ss on the
rounding cones and -2.518 ns of hold at ss at u_ring.shift_register[71]/D.
The sweep had removed the 1.0 hold buffers that delayed ring_in_data into that
register's old cone, and the new cone met the port's net earlier. Repair added
24 hold buffers there. A first route stage let repair size 1.0's cells: two
load_slew buffers of 1.0 grew and moved, which the frozen goal of no moved cell
forbids. With 1.0's cells marked don't-touch during repair, setup at ss came
to 0.177 ns after one round. Repair in rounds on extracted wires, and new cells
moved ten times to the middle of their connections before legalization (review
finding E3), gave 0.282 ns.

.. code-block:: text

   scene      setup WNS  setup TNS  hold WNS  hold TNS (ns)
   ss             0.282      0.000     0.628     0.000
   ff             2.447      0.000     0.148     0.000
   ss_shift       6.417      0.000     0.628     0.000

Sign-off
--------

The whole run took 46 minutes and passed 24 checks, among them equiv, rtl,
frozen (with the 413 exceptions), goals, slack, clocks, crossings, ir, drc and
lvs. It failed these:

.. code-block:: text

   FAIL  bench        fail run/test=ring,seed=2: ... after one update: bits 71:66 reads 4, expected 0
   FAIL  antenna      2 nets break an antenna rule: net37365 on met3 at hold51351/A (ratio 10534.79,
                      at most 2947.76), net37559 on met3 at hold51282/A (ratio 3831.43, at most 3469.40)
   FAIL  electrical   slew/func/ss_100C_1v60: 8 pins over; worst eco1__22388_/A2 0.7507 ns (at most 0.5)
   ERROR record       runs/signoff.csv has no row for murter_rft-eco1

coverage, mutants and gatesim failed on the same bench run. The bench failure
is review finding E1: the 1.0 ring run shifts random bits into 71:68. The
antenna nets are 1.0 hold buffers at the end of rerouted met3 wires, which the
router's own check passes, and the slew pins are on the patch's nets after the
last repair round. The fix stage that followed takes sign-off's antenna report
of the routed stage and puts a buffer with a large input in front of each gate
in it, and repairs slew with a 10% margin. record needs one run with
``--record`` for the new configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - run 18
   * - setup at ss (sign-off)
     - +0.808 ns
     - +0.694 ns
   * - hold (sign-off)
     - +0.151 ns
     - +0.143 ns
   * - cells added, removed, resized, moved
     -
     - 663, 395, 8, 2 (first route stage); 710, 395, 0, 0 (this run)
   * - nets rerouted
     -
     - 1,445 (first route stage)
   * - synthesized cells
     - 28,369
     - 27,806
   * - power at tt (estimate)
     - 118.4 mW
     - 118.6 mW

Not run here: the project's checks other than the scan shift, which passed on
an earlier layout of this run (chains of 1,114 and 1,116 flops).
