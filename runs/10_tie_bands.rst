Run 10: tie-off bands
=====================

Cause
-----

Run 09 passed every check but antenna, and the misses were five tie nets of
SRAM port 1. Each tied pin has a conb_1 of its own (csb1 high, clk1 and addr1
low). The SRAMs sat flush with the core edge on their port-1 sides, so the
nearest row to clk1 and csb1 of u_tx_sram0, u_tap_sram and u_err_sram1 was
below or beside the macro, and the router took each tie wire up to 420 um on
met4 through the die margin::

   u_tap_sram  clk1  met3 64 um, met4 421 um, six diode_2
   u_tx_sram0  clk1  met3 36 um, met4 417 um, six diode_2
   u_err_sram1 clk1  met3 84 um, met4 420 um, one diode_2

A diode_2 raises the side-area limit by 174, so the ratios of 10,721 to 11,260
against limits of 2,774 to 3,643 were out of reach. The ECO's antenna buffer
doesn't help either, because the wire is on the tie side of the pin.

Fix
---

The floorplan now keeps a band of rows between every SRAM and the core edge:
8 rows (21.76 um) at the top and bottom and 44 sites (20.24 um) at the sides,
the tie-off margin of 20 um rounded up to whole rows and sites. The bands are
wide enough for taps, so the placer puts each tie cell beside its pin. The row
search that sets the SRAM top edges on the 6.9 um grid counts the band, and the
first met5 pair moves up with the upright SRAMs' ring bars. The floorplan check
now asks at least 20 um on every tie-off edge. On the floorplan of run 09 it
fails eleven edges::

   FAIL u_tap_sram north edge has tie-offs only and 0.0 um of margin (at least 20)
   floorplan check: FAIL (11 failed)

The core comes out at 2,792.7 x 1,846.9 um (1.51:1), and the power feed
points in the sign-off configuration were written again from the new DEF.

In a fresh build the ECO found no sign-off antenna report, added no antenna
buffers and left ten nets over the limit (eight hold buffer inputs and two SRAM
address pins). The make flow now runs sign-off's antenna check and extraction
on the routed stage before the ECO and keeps the report, which the run 09 build
had been given by hand. On this layout the ECO then put 15 buf_8 in front of the
named gates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - longest tie wire of clk1 or csb1
     - 504 um (420 on met4)
     - 30 um (25 on met2)
   * - antenna (sign-off)
     - 5 nets, ratio up to 11,260
     - passes
   * - setup WNS, func ss (flow)
     - +0.810 ns
     - +0.846 ns
   * - hold WNS, worst scene (flow)
     - +0.158 ns
     - +0.153 ns
   * - setup and hold slack (sign-off)
     - +0.879, +0.155 ns
     - +0.880, +0.141 ns
   * - standard-cell area
     - 553,371 um2
     - 577,785 um2
   * - hold buffers
     - 1.22%
     - 1.07%
   * - worst crossing pair at ss (flow)
     - 0.080 ns
     - 0.148 ns

The ECO's three clock rounds left the worst crossing pair at 0.148 ns, over the
0.1 ns aim, and run 09 had reached 0.080 ns. The rounds stop at three whatever
the result, so this stands until the trees are tuned again.

Clean sign-off
--------------

The same flow was then built from a clean checkout by ``make signoff`` and
judged by whole sign-off runs. That is run 11 (``runs/11_clean_signoff.rst``).
