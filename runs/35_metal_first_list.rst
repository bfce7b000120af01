Run 35: first metal-only change list on release 1.3's layout
============================================================

The first change list of release 1.4 (commit 4421657, 23 spare cells of six
clusters and four tie cells, 105 pins, 64 nets) applied to run 34's final
DEF by the stages 10_rewire to 12_metal of ``make metal``, then sign-off's
flow groups on the result (``signoff run signoff/murter_rft_eco.toml --only
frozen,routing,antenna,slack,clocks,electrical,crossings,equiv,structure,
parasitics,corners,constrained,exceptions``). The three stages take about
30 s together. Before any wire was drawn, ``make eco-equiv`` proved the
rewired netlist equal to the patched RTL in 21 s, and ``make eco-equiv-bad``
found release 1.3's netlist different from it.

The route held all 45,172 untouched nets as fixed special wiring, cleared the
64 changed nets and routed them on met1 to met3: 7,785 um, no violation after
the fifth iteration, two antenna violations cured by metal alone. Setup and
hold stayed within 0.03 ns of run 34 (+0.487 ns at ss in the flow's report,
+0.116 ns hold at ff). Two groups failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 44 pins over; worst spare_writeback_oai_0/A1 0.8255 ns (at most 0.5), _24981_/B 0.8254 ns (at most 0.5)
   FAIL  frozen       7 of 8 items passed
         fail layer/met4: 4 changes: _00500_ (M3M4_PR gone from 1541.46 1171.3), net38191 (M3M4_PR gone from 1703.38 1317.5), net41690 (M3M4_PR gone from 1837.7 1388.22), net42431 (M3M4_PR gone from 1538.7 1125.06)

Cause. Only five clusters lie within 160 um of the tag registers, and the
list drove the long wires to the sixth (writeback, about 220 um away) and to
area26 straight from the nets' own drivers: a nand2b_1 (_04554_), sdfrtp_1
outputs and an a22o_1, eight nets over the 0.5 ns limit in all. And a changed
net lost its whole wire, so four nets of release 1.3 that used met4, which
the change must hold, lost their via3 and met4.

Fix, in the second list (run 36): nets that only gain a pin keep their wire
and get branches, long wires start at spare buffers or strong inverters, the
two chain links on met4 nets are replaced, and cause bit 0 is built in area5.

An independent review of this list (the design review, rows R1 to R12) found
the same two faults, and that the scan checks could not yet read chains
spliced after stitching.
