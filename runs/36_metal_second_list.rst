Run 36: second change list, and a first whole sign-off of the change
=====================================================================

The second change list, at commit 3f9fd70 (33 spares: 29 cells and four tie
cells, 117 pins, 71 nets), on run 34's final DEF. The route step now keeps the
wire of each of the 24 changed nets that only gain pins and lets the router
add the branches, routes the other 14 changed nets of release 1.3 and the 33
new ones afresh, and holds new wire to met1 to met3 while the top layer stays
met4, so that no kept net is routed anew for its met4.

Three layouts on the way, judged by sign-off's flow groups:

.. list-table::
   :header-rows: 1

   * - list
     - frozen
     - electrical at ss
     - cause and fix
   * - buffers added, tag_cause[0] repeated by a buf_1
     - pass
     - 4 pins over, 0.870 ns at spare_area26_nand_0/A
     - a buf_1 cannot drive 200 um; tag_cause[0] now goes out through an
       inv_2 and the copy's load term becomes a nor2
   * - _03057_ (the live flag low) taken from its inv_1
     - pass
     - 4 pins over, 0.690 ns at spare_area26_nor_0/B
     - a 140 um branch on an inv_1; _03057_ now goes out through the ring
       cluster's buf_2, and each segment bit's logic sits by its old input
   * - the list at 3f9fd70
     - pass
     - pass (19 of 19)
     -

On the last layout the new wire is 7,264 um on met1 to met3, the router left
no violation, and three antenna violations of the global route were cured by
metal alone. The mask table (``make mask-table``) against run 34's GDS shows
mcon, met1, via, met2, via2 and met3 changed, and every layer at li1 and below,
via3, met4, via4, met5 and the markers unchanged. li1 holds 33 more shapes, the
li1 squares of new mcon vias, which lie inside the cell pins, so the li1 mask
does not change.

The whole sign-off run on this layout (``build/signoff_eco_full1``, before
the testbench patches were in) ended:

.. code-block:: text

   SIGNOFF FAIL murter_rft-metal (not signed off): 28 passed; failed: coverage, mutants, record; not applicable: rebuilt, levels, faults

DRC (1,209 s), LVS, rtl, gatesim, frozen and goals passed. Coverage and
mutants failed because the gate testbench still expected 0 in bits 67:66
(short_resets: "window lost after 3 beats: bits 67:66 reads 1, expected 0"),
and record had no rows for the changed layout yet. The gate testbench's patch
(eco/gates_tb.patch) and the loss cause bench answered the first two, and the
release run records the figures (run 37).

A second review of this list (the design review, rows T1 to T7) found the
function right and two repeated nets close to the slew limit: tag_event at
0.496 ns and cause_latest[0] at 0.470 ns, each one buf_2 driving over 300 um.
The third list (run 38) mends both. With the patches in,
``signoff run signoff/murter_rft_eco.toml --only lock,design,bench,coverage,mutants``
passed: the 12 runs of the patched testbench, the seven of the gate
testbench and the ten of the cause bench, and mutants at the survivors of
release 1.3 (0, 1, 7, 24, 95, 105). No mutant of that draw falls in the new
logic; the project's own eight mutants of it (``make eco-cause-mutants``)
are all killed.
