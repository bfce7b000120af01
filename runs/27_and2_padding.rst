Run 27: and2_0 padding, stopped in the ECO
==========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit b5da9a9,
which pads and2_0 at every legalization besides o21ai_0 and the tie cell,
after run 26's npc.2 marker where an and2_0 abutted a buf_1.

The layout got as far as the ECO and stopped there:

.. code-block:: text

   eco: ring line sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s50_2, mean arrival off target by 0.036 ns, now -0.235 ns
   clock: ring line of sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1, mean arrival 3.298 ns against 3.308
   eco: round 3 changed no line cell, clock rounds end
   [WARNING RCX-0572] Net clk_ring touches metal of another net.
   [ERROR RCX-0577] 7 faults of the layout; no parasitics are kept.

The trim of the clk_ring line could meet the 0.45 ns slew bound only with
cells that left the tree 0.235 ns early, so each round built the line again,
and each time with the same cells. The trim then reports no change, because it
compares the cell names before and after, so the rounds ended without routing
the nets of the rebuilt line again, and extraction found their old wires
shorted to the new ones. A rebuilt line must count as a change. That mend and
the and2_0 padding need a layout and a sign-off run of their own, which did not
fit in this stop, so commit b5da9a9 was taken back and the checkout builds run
26's layout. The npc.2 marker stays in ``signoff/pending``.

The make target's project checks ran on the routed stage (7_route), since the
ECO stage was missing, and their figures judge no release layout.
