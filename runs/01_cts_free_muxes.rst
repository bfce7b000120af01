Run 01: clock trees with free clock muxes
=========================================

The first clock tree stage built the three trees from the placed design of the
first synthesis, with the clock muxes left free, and sized the root delay lines
to 3.25 ns. In func mode the trees met their targets. In shift mode, where
scan_clk enters all three muxes, the tree means were 0.35 ns apart::

   dsp   tree  8251 registers  mean arrival 3.560 ns  spread 0.185 ns (ss, no derate)
   sym   tree   465 registers  mean arrival 3.845 ns  spread 0.031 ns (ss, no derate)
   ring  tree   185 registers  mean arrival 3.491 ns  spread 0.015 ns (ss, no derate)

Cause. The tree builder moves and resizes the muxes toward the middle of their
trees. The three muxes ended 230 to 470 um apart, so scan_clk reached them at
different times. The func trees include the wire from their own pins, and the
lines hid that.

Fix. ``flow/cts.tcl`` locks the three muxes where placement put them, beside
the clock pins, before the trees are built.

.. list-table::
   :header-rows: 1

   * - figure (ss, no derate)
     - muxes free
     - muxes locked
   * - shift, tree means
     - 3.49 to 3.85 ns
     - 3.29 to 3.33 ns
   * - shift, spread over all registers
     - 0.38 ns
     - 0.34 ns
   * - func, setup WNS at ss after repair
     - 0.872 ns
     - 0.539 ns

The sizing of the lines was reworked in the same run. A line sized one cell at
a time overshot the clk_sym target by 50 ps, so each new cell is now chosen
together with the cell before it.
