Layout runs
===========

Each row is a layout run that decided something. Slacks are the flow's own, on
its extraction of the routed layout (on placement estimates for run 01), at ss
for setup and at the worst corner and mode for hold. Area is the standard-cell
area without taps and fill, and utilization counts cells, taps and SRAMs over
the core. Sign-off's own figures are in each run's record.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 7 9 10 6 11 8

   * - run
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - 01 clock trees, free muxes
     - cts
     - +0.872
     - 0
     - +0.098
     -
     -
     - 520,359
     - 48%
   * - 02 first route and sign-off
     - route
     - +0.595
     - 0
     - +0.088
     - 0
     - 0
     - 532,761
     - 48.9%
   * - 03 ECO trim
     - eco
     - +0.854
     - 0
     - +0.154
     - 0
     - 0
     - 535,427
     - 49%
   * - 04 input buffers, antenna margin
     - eco
     - +0.418
     - 0
     - +0.158
     - 0
     - 0
     - 563,034
     - 50%
   * - 05 antenna load gates
     - eco
     - -0.062
     - -0.062
     - +0.149
     - 0
     - 0
     - 570,465
     - 50%
   * - 06 wire-length limit
     - eco
     - -2.011
     - -19.618
     - +0.156
     - 0
     - 0
     - 586,878
     - 50%
   * - 07 antenna buffers from sign-off
     - eco
     - +0.458
     - 0
     - +0.149
     - 0
     - 0
     - 582,600
     - 50%
   * - 08 tree trials
     - eco
     - +0.295
     - 0
     - +0.152
     - 0
     - 0
     - 582,776
     - 50%
   * - 09 final
     - eco
     - +0.810
     - 0
     - +0.158
     - 0
     - 0
     - 553,371
     - 50%
   * - 10 tie-off bands
     - eco
     - +0.846
     - 0
     - +0.153
     - 0
     - 0
     - 577,785
     - 51%
   * - 11 clean checkout, sign-off
     - signoff
     - +0.880
     - 0
     - +0.141
     - 0
     - 0
     - 577,785
     - 50.8%
   * - 12 112 lanes, synthesis-only trial
     - synth
     -
     -
     -
     -
     -
     - 523,188
     -
   * - 13 mirrored crossing branches
     - eco
     -
     -
     -
     -
     -
     -
     -
   * - 14 idle power on run 11's layout
     - report
     -
     -
     -
     -
     -
     -
     -
   * - 15 crossing region and branches
     - signoff
     - +0.808
     - 0
     - +0.151
     - 0
     - 0
     - 561,335
     - 50.2%
   * - 16 release sign-off, clean checkout
     - signoff
     - +0.808
     - 0
     - +0.151
     - 0
     - 0
     - 561,335
     - 50.2%
   * - 17 release commit, clean checkout
     - signoff
     - +0.808
     - 0
     - +0.151
     - 0
     - 0
     - 561,335
     - 50.2%
   * - 18 first 1.1 ECO, sign-off
     - signoff
     - +0.694
     - 0
     - +0.143
     - 0
     - 0
     - 563,770
     - 50.2%
   * - 19 1.1 ECO, clean checkout
     - signoff
     - +0.808
     - 0
     - +0.151
     - 0
     - 0
     - 564,570
     - 50.2%
   * - 20 baseline of 1.2, folded sources
     - signoff
     - +0.544
     - 0
     - +0.152
     - 0
     - 0
     - 588,847
     - 50.7%
   * - 21 first layout with burst gates
     - eco
     - +0.324
     - 0
     - +0.157
     - 0
     - 0
     - 586,594
     - 50.7%
   * - 22 crossing lines, first gated sign-off
     - signoff (to ir)
     - +0.151
     - 0
     - +0.156
     - 0
     - 0
     - 593,213
     - 50.8%
   * - 23 RTL after the 1.2 review
     - signoff (to ir)
     - +0.496
     - 0
     - +0.155
     - 0
     - 0
     - 594,984
     - 50.8%
   * - 24 line slew mend, sign-off
     - signoff
     - +0.571
     - 0
     - +0.147
     - 0
     - 1
     - 594,890
     - 50.8%
   * - 25 capture gate, clean checkout
     - signoff (to lvs)
     - +0.452
     - 0
     - +0.107
     - 0
     -
     - 591,041
     - 50.8%
   * - 26 release 1.2, clean checkout
     - signoff
     - +0.404
     - 0
     - +0.103
     - 0
     - 1
     - 589,493
     - 50.7%
   * - 27 and2_0 padding, clean checkout
     - eco (stopped)
     -
     -
     -
     -
     -
     -
     -
   * - 28 release 1.0's pins
     - eco
     -
     -
     -
     -
     -
     -
     -
   * - 29 crossing branches balanced again
     - eco
     - +0.439
     - 0
     - +0.090
     - 0
     -
     -
     -
   * - 30 clean checkout, antenna miss
     - signoff
     - +0.530
     - 0
     - +0.074
     - 0
     - 0
     - 589,610
     - 50.7%
   * - 31 antenna fix stage
     - fix
     - +0.439
     - 0
     - +0.090
     - 0
     -
     - 589,620
     - 50.7%
   * - 32 release 1.2 signed off, clean checkout
     - signoff
     - +0.530
     - 0
     - +0.074
     - 0
     - 0
     - 589,620
     - 50.7%
   * - 33 scan_en test enable, no spares
     - signoff
     - +0.500
     - 0
     - +0.125
     - 0
     - 0
     - 578,720
     - 50.5%
   * - 34 release 1.3 signed off, clean checkout
     - signoff
     - +0.581
     - 0
     - +0.091
     - 0
     - 0
     - 604,774
     - 51.0%
   * - 35 release 1.4, first change list (metal only)
     - metal
     - +0.487
     - 0
     - +0.115
     - 0
     - 0
     - 604,774
     - 51.0%
   * - 36 release 1.4, second change list
     - metal
     - +0.487
     - 0
     - +0.115
     - 0
     - 0
     - 604,774
     - 51.0%
   * - 37 release 1.4, second list, clean checkout
     - signoff
     - +0.581
     - 0
     - +0.091
     - 0
     - 0
     - 604,774
     - 51.0%
   * - 38 release 1.4 signed off, third list, clean checkout
     - signoff
     - +0.581
     - 0
     - +0.091
     - 0
     - 0
     - 604,774
     - 51.0%
   * - 39 112-lane grade, first layout
     - final
     - +0.681
     - 0
     - +0.151
     - not kept
     - 0
     - 788,965
     - 53.5%
   * - 40 u_tap_sram moved, ties beside loads
     - final
     - +0.634
     - 0
     - +0.114
     - not kept
     - 0
     - 748,903
     - 53.8%
   * - 41 read registers in front of SRAM pins
     - final
     - +0.652
     - 0
     - +0.153
     - not kept
     - 0
     - 747,770
     - 53.8%
   * - 42 spare routes round SRAMs, first whole sign-off
     - final
     - +0.610
     - 0
     - +0.136
     - 1 track
     - 0
     - 747,593
     - 53.8%
   * - 43 release 2.0, clean checkout (SIGNOFF OPEN)
     - signoff
     - +0.599
     - 0
     - +0.135
     - 1 track
     - 0
     - 747,593
     - 53.8%

Runs 01 to 03 have the RTL before the engine's accumulator rework, runs 04 to 07
the reworked engine, and runs 08 and 09 the RTL with the reset copies for the
other domain. Runs 10 and 11 have the same RTL as run 09. Run 11 is run 10's flow built by
``make signoff`` from a clean checkout, and its slacks are sign-off's. Run 12 synthesizes the
frozen RTL at 112 lanes and stops there, so its area is synthesis's and it has no layout figures.
Run 13 kept no timing or area figures (its build was replaced by run 15's before they were read). Run 20 has release 1.1's function in the sources, and its slacks are sign-off's. Runs 21 on have the
burst gates of release 1.2. Runs 21 to 23 and 25 give the flow's slacks and area, and runs 24 and 26
sign-off's.
Run 14 reports the power of run 11's final layout over the bench's idle window between two
bursts, and builds no layout of its own. Runs 13, 15 and 16 have the frozen RTL, and the slacks of runs 15 and 16
are sign-off's. Run 16 is ``make signoff`` of run 15's flow from a clean checkout
and gives the same layout and figures, and run 17 is the same for the release commit.
Runs 18 and 19 are release 1.1's ECO on release 1.0's final database, with the
patched RTL, and their slacks are sign-off's. The build folders of the runs are
not kept.

Release 1.2 runs 28 to 31 have records of their own in this folder: run 28 (release 1.0's pins,
clk_sym insertion 3.513 ns at ss, clock-report failed), run 29 (crossing branches balanced again,
project checks pass), run 30 (``make signoff`` from a clean checkout: SIGNOFF FAIL, 27 passed, one
antenna net and the stale npc.2 pending row), run 31 (the antenna fix stage: antenna passes; its
-0.935 ns at ss came from clocks read as ideal, and the layout has +0.439 ns) and run 32
(``make signoff`` of commit deaa009 from a clean checkout: SIGNOFF PASS, 28 passed, pending empty,
every project check passes; the signed-off layout of release 1.2).

Release 1.3 runs have records of their own: run 33 (the clock gates' test enable on scan_en, without
spares: the ECO rounds that did not end, the scan_en pin and the clk_ring root slew, then 29 of 30
sign-off groups passing, only the record failing) and run 34 (``make signoff`` of commit 6a2b575 from
a clean checkout: SIGNOFF PASS, 28 passed, pending empty, every project check passes, the spare check
and scan capture included; the signed-off layout of release 1.3). The five working builds with spares
before run 34, none signed off whole, are in run 34's record.

Release 1.4 runs are metal-only changes of run 34's final layout, so area and utilization are
release 1.3's, and they have records of their own: run 35 (the first change list: electrical
failed on eight slow nets and frozen on release 1.3's met4 of four rerouted nets), run 36 (the
second list, with nets that only gain pins keeping their wires and long wires from spare buffers;
its first whole sign-off failed only coverage and mutants, on the gate testbench's old expectation,
and record), run 37 (``make signoff`` of commit 34ac416 from a clean checkout: SIGNOFF PASS on both
configurations, superseded after the second review) and run 38 (``make signoff`` of the third list
from a clean checkout; the signed-off layout of release 1.4). Runs 35 and 36 give the flow's
slacks, runs 37 and 38 sign-off's.

Release 2.0 runs are layouts of the 112-lane grade in release 1.0's outline, and have records of their
own: run 39 (the first layout: one tie net over the antenna rule, and the port 1 edges of u_tap_sram
against the core edge), run 40 (u_tap_sram moved and ties beside their loads: 18 sign-off groups
passed, the spare reach and the hold table failed), run 41 (SRAM read registers in front of their
pins), run 42 (spare routes round the SRAMs: the first whole sign-off, failed on mutants and the
record) and run 43 (``make signoff`` of commit 8eab04d from a clean checkout: SIGNOFF OPEN, 28
passed, the mutation check pending, every project check passing; the layout of release 2.0). Run
43's slacks are sign-off's. Their slacks and area are the flow's, and utilization is sign-off's (run 39's is the flow's
area over the core). Global routing of runs 39 to 41 kept no overflow figure.

The release 2.1 run, run 44, is ``make signoff`` of commit 2e3fbf2 from a clean checkout, a new layout
of the 112-lane grade with the two reset mends: SIGNOFF OPEN, 28 passed, the mutation check pending
as on run 43, every project check passing. It has a record of its own, with sign-off's slacks.
