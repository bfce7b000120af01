Run 28: release 1.0's outline and pins, and the line rebuild counted as a change
===============================================================================

.. note::

   The commits that this record names at first did not land on main; their content was committed
   again as commit eff94fb (RTL and testbenches) and commit 3b1b517 (flow and checks), which build
   the same layout. The first names are kept as the run's own record.


The release 1.2 flow of commit 8fa518c (with commits a68d516 and d5aa034) in a working build on 8 threads, with
three changes against run 26. The ECO counts a root line that it builds again
as a change, so that its new nets are routed before the next extraction (run
27 stopped there), and a line built again with the sizes that it had is left
out of later rounds. and2_0 is padded at every legalization, after run 26's
npc.2 marker. The floorplan keeps release 1.0's outline, SRAM places and
signal pins from ``flow/outline.txt``, written from release 1.0's layout.
Until this run the 1.2 layouts had the baseline's die, one site (0.46 um)
narrower than 1.0's, three SRAMs 0.46 um to the west and 72 of the 165 signal
pins elsewhere along their edges, so a chip top made for 1.0 could not take
them. ``make check-floorplan`` now compares a floorplan with the table and
refuses run 26's (die, three SRAMs and 72 pins).

The ECO built the clk_ring line again in its second round with the cells that
it had, routed its new nets and left it out of the third round, which changed
nothing, so the mend works:

.. code-block:: text

   eco: ring line built again with the same cells, routed again and left as it is
   eco: 2 cells added, 3 nets to route again
   eco: round 3 changed no line cell, clock rounds end

The clock report then failed one target of fifteen:

.. code-block:: text

   FAIL insertion clk_sym func ss: 3.259 to 3.513 ns, mean 3.352 (3.0 to 3.5)
   PASS insertion clk_dsp func ss: 3.111 to 3.492 ns, mean 3.314 (3.0 to 3.5)
   PASS crossing offset ss: +0.053 ns over 142 pairs (at most 0.1)

The latest 32 clk_sym registers are the beat crossing's held word, and their
clk_dsp partners are the latest of clk_dsp. The ECO's first round balances the
crossing branches on extracted wires (spread 0.215 to 0.099 ns), but the
resized cells then move and take new routes, and at the start of the second
round the branches spread 0.173 ns again. One middle buffer of each branch had
been given a clkbuf_2 that drives two clkbuf_16 leaves over 47 um, whose delay
depends most on its wire. Run 29 balances the branches again in a later round.

A sign-off run of this layout (``signoff run`` with this build, not recorded)
passed every check up to lvs, setup and hold in all corners included, and was
stopped in drc to free the machine for run 29's layout. hold-table passed
(1,424 buffers, 1.35%).
