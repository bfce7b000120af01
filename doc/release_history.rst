Release history
===============

Murter-RFT had six releases before release 2.1. Releases 1.0 to 1.4 are
of the 56-lane grade. Release 1.0 was the first layout. Release 1.1 gave the
NEXT taps a step size of their own, as a functional ECO on the 1.0 layout.
Release 1.2 kept that function on a new layout whose clk_sym and clk_dsp
trees stop between refresh bursts. Release 1.3 kept it again, on a layout
with spare cells and every clock gate's test enable on scan_en, whose base
layers release 1.4 keeps, adding the loss cause in metal only. Release 2.0 is
the first layout of the 112-lane grade, in release 1.0's outline, and release
2.1 (the README) is a new layout of that grade with two reset faults mended.
Each release is named by one commit on the main branch, since the repository
carries no tags, and each can be built again from a clean checkout of that
commit.

The 56-lane block still ships as release 1.4's layout, and every release up
to 2.0 has both faults that release 2.1 mends. At power-up, tap_req can show
its power-up value, a read or write with any address and data, on the first
one or two clk_sym edges while rst_sym_n is asserted. After a rst_dsp_n pulse
shorter than a clk_dsp cycle, a window that a start beat opens on the reset
edge runs its burst in full and is counted complete, where it must be lost
with cause 00 (interface, Window start and Withdrawn transfer). A chip that
uses release 1.4 must keep the canceller from acting on tap_req until the
block's rst_sym_n is released after power-up (for example by holding the
canceller in reset through the first clk_sym edges), and must hold rst_dsp_n
low for at least four clk_dsp cycles, as the integration notes ask.

Rebuilding releases 1.0 to 2.0
------------------------------

The tree now builds release 2.1. A build of its sources at either lane count
is a new layout and not that of any earlier release, and the tree no longer
applies the metal-only change that made release 1.4. Releases 1.0 to 2.0 are
therefore rebuilt from their own release commits, never from the current
tree:

1. Clone the repository into a new folder and check out the release commit
   named in the table below, for example ``git checkout 3f596be`` for
   release 1.4.
2. With an empty ``build/``, run that commit's sign-off target from the
   table, which is ``make signoff`` for every release but 1.1 (``make
   eco-signoff``). It uses the configuration, flow and checks with which the
   release was signed off.
3. Write the hand-off views with the target that the table names.

Note that release 1.4's ``make signoff`` first builds release 1.3's layout
from the sources to GDS and signs it off, and only then makes the metal-only
change on it and signs that off, so it takes about as long as two layout runs.

Building an earlier release
---------------------------

A release commit builds the same layout as the commit that its signed-off run
was made from, because the commits between them change only documents, run
records, pictures and test targets. The targets below are run in a clean
checkout of the release commit with an empty ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 36 26

   * - release
     - release commit
     - layout commit
     - targets
     - signed-off run
   * - 1.0
     - 58994c3
     - 6ad3aee
     - ``make signoff``, then ``make handoff`` for the views
     - run 16 (6ad3aee), repeated by run 17 on 58994c3
   * - 1.1
     - 38605f3
     - 7af9ccf
     - ``make eco-signoff``, then ``make eco-handoff`` for the views
     - run 19 (7af9ccf)
   * - 1.2
     - 239b75d
     - deaa009
     - ``make signoff``, then ``make handoff`` for the views
     - run 32 (deaa009)
   * - 1.3
     - c54f335
     - 6a2b575
     - ``make signoff``, then ``make handoff`` for the views
     - run 34 (6a2b575)
   * - 1.4
     - 3f596be
     - f2e65f6
     - ``make signoff``, then ``make metal-handoff`` for the views
     - run 38 (f2e65f6)
   * - 2.0 (112 lanes)
     - 6aaf6e1
     - 8eab04d
     - ``make signoff``, then ``make handoff`` for the views
     - run 43 (8eab04d), SIGNOFF OPEN with the mutation check pending
   * - 2.1 (current, 112 lanes)
     - 50999fe
     - 2e3fbf2
     - ``make signoff``, then ``make handoff`` for the views
     - run 44 (2e3fbf2), SIGNOFF OPEN with the mutation check pending

``make eco-signoff`` builds release 1.0's layout first when ``build/`` lacks
it, then applies the ECO and runs the sign-off command and the ``eco-``
checks on the result. The ECO targets exist only up to release 1.1's commits.
Release 1.1's function was later folded into the sources, and the ECO
configuration and its targets were retired at that point.

The baseline of release 1.2 is run 20, ``make signoff`` at commit eb0731f. It
holds release 1.1's function in the sources and the flow of release 1.0 with
two mends. The sign-off command, run again alone on that layout with
``--record``, ended ``SIGNOFF PASS`` (29 passed).

Targets and results
-------------------

Each column comes from the signed-off run of that release: sign-off and the
project's checks on its layout. Release 1.1's project checks were the ``eco-``
targets of the ones named (``make eco-clock-report`` and so on) at its release
commit.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 18 14

   * - target
     - limit
     - release 1.0 (run 16)
     - release 1.1 (run 19)
     - release 1.2 (run 32)
     - source
   * - setup at ss, func and shift
     - >= 0
     - +0.808 ns
     - +0.808 ns
     - +0.530 ns
     - sign-off slack
   * - hold at ss, tt and ff, func and shift
     - >= 0
     - +0.151 ns
     - +0.151 ns
     - +0.074 ns
     - sign-off slack
   * - hold buffers
     - <= 8% of cell area
     - 1.30% (1,244 cells)
     - 1.32% (1,282 cells)
     - 1.35% (1,425 cells)
     - ``make hold-table``
   * - clk_sym and clk_dsp insertion at ss
     - 3.0 to 3.5 ns
     - clk_sym 3.205 to 3.380 ns, clk_dsp 3.157 to 3.467 ns
     - clk_sym 3.206 to 3.381 ns, clk_dsp 3.157 to 3.467 ns
     - clk_sym 3.259 to 3.443 ns, clk_dsp 3.111 to 3.451 ns
     - ``make clock-report``
   * - skew within a domain at ss
     - <= 0.6 ns
     - 0.310 ns (clk_dsp, and scan_clk in shift)
     - 0.310 ns (clk_dsp, and scan_clk in shift)
     - 0.340 ns (clk_dsp, and scan_clk in shift)
     - ``make clock-report``
   * - clk_sym/clk_dsp crossing offset at ss
     - <= 0.1 ns
     - 0.027 ns (141 pairs)
     - 0.025 ns (141 pairs)
     - 0.050 ns (142 pairs)
     - ``make clock-report``
   * - clock slew at tt
     - <= 150 ps
     - 110 ps
     - 121 ps
     - 115 ps
     - sign-off clocks
   * - static IR drop per rail
     - <= 3%
     - 1.34% (24.2 mV, VPWR)
     - 1.35% (24.2 mV, VPWR)
     - 1.34% (24.1 mV, VPWR)
     - sign-off ir
   * - cycles of one pass
     - <= 17,400
     - 16,907
     - 16,907
     - 16,907
     - testbench, workload run
   * - burst end to first tap write, eight passes
     - <= 166,666 (2 ms)
     - 137,341
     - 137,341
     - 137,341
     - testbench, workload run
   * - die area
     - <= 5,300,000 um2
     - 5,291,852 um2 (2,812.78 x 1,881.36 um)
     - 5,291,852 um2 (outline frozen)
     - 5,291,852 um2 (release 1.0's outline and pins)
     - sign-off goals
   * - cells
     - at most 72,000 (planned 36,000, corrected to the synthesized 28,376 in
       the plan)
     - 28,369 synthesized, 51,017 placed (taps and fill aside)
     - 28,009 synthesized, 51,629 placed (taps and fill aside)
     - 27,796 synthesized, 56,055 placed (taps and fill aside)
     - sign-off size, placement
   * - SRAM area
     - seven 512 x 32 macros
     - 1,991,769 um2
     - 1,991,769 um2
     - 1,991,769 um2
     - sign-off goals
   * - utilization at the floorplan
     - 46%
     - 46.0% at the floorplan, 50.2% placed
     - 46.0% at the floorplan, 50.2% placed
     - 46.0% at the floorplan, 50.7% placed
     - ``make check-floorplan``, sign-off placement
   * - DRC, LVS, antennas, routing
     - clean
     - clean (no marker, no open or short, no antenna violation)
     - clean (no marker, no open or short, no antenna violation)
     - clean (no marker, no open or short, no antenna violation)
     - sign-off decks and layout
   * - power on the workload at tt
     - none, and from 1.2 at most the baseline's
     - 118.4 mW (estimate)
     - 118.7 mW (estimate)
     - 118.49 mW (estimate, at most the baseline's 120.04 mW)
     - sign-off power
   * - power between bursts at tt
     - from 1.2 at most 25% of the baseline's
     - 16.99 mW (estimate)
     - not measured
     - 3.036 mW (estimate, 17.3% of the baseline's 17.54 mW)
     - ``make power-idle`` (1.0), ``make power-spell`` (1.2)
   * - clock gates closed between bursts
     - no edge from writeback end to next window
     - 15 gates, 2 idle windows, no edge
     - 15 gates, 2 idle windows, no edge
     - 18 gates, no edge between bursts in either testbench, 8,571 of 9,094
       registers stopped
     - testbench, workload run, and from 1.2 ``make bench-gates``
   * - coverage
     - 90% of lines and branches
     - 99.7% and 99.6%
     - 99.7% and 99.6%
     - 99.7% and 99.6%
     - sign-off coverage
   * - mutants
     - 26 of 30 and 14 of 20
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20 (the same four survivors)
     - 26 of 30 and 18 of 20 (survivors 0, 1, 7, 24, 95, 105)
     - sign-off mutants
   * - ECO cells added (release 1.1 goal)
     - <= 800
     -
     - 788
     -
     - sign-off frozen
   * - ECO cells moved (release 1.1 goal)
     - 0
     -
     - 0
     -
     - sign-off frozen
   * - ECO nets routed again (release 1.1 goal)
     - <= 1,600
     -
     - 1,708 (missed, listed in ``signoff/pending``)
     -
     - sign-off frozen
   * - average power over a 20 ms refresh period at tt
     - none (reported)
     -
     -
     - 13.06 mW (baseline 26.44 mW)
     - the plan's formula

Every timing figure that involves an SRAM pin rests on ss and ff views scaled
from the macro's typical one, and power and IR drop on 5 mW for each SRAM, so
these are estimates in every release.

Release 2.0
-----------

.. image:: layout_rel20.png
   :width: 480
   :alt: routed layout of murter_rft release 2.0, run 43

Release 2.0 is the 112-lane grade, a new layout in release 1.0's outline with
every signal pin at its release 1.0 place. It keeps release 1.4's function,
loss cause included, and differs at the ports only in its cycle figures
(interface, Burst). The engine holds one tap a lane, reads the tap SRAM on
both of its ports, registers the residual once before its 16 group copies and
splits each lane's 24-bit accumulator over two cycles (plan, Release 2.0).
u_tap_sram stands 40 um further into the core than in release 1.0, so that
its second port faces channels (physical note, Release 2.0). The interface
also states three outcomes that release 1.4 left open: rst_dsp_n on the
1,024th beat, rst_dsp_n with a start beat, and a cap_start just after an
abandoned burst.

Release 2.0 is not fully signed off. Run 43 is ``make signoff
SIGNOFF_ARGS=--record`` of commit 8eab04d from a clean checkout. It rebuilt
the layout of run 42 bit for bit, and the sign-off command ended
``SIGNOFF OPEN murter_rft_fast: 28 passed; open: mutants``. Every check
passed but the mutation check over all modules, which caught 25 of its 30
mutants against a bar of 26 and stands in ``signoff/pending`` with its
reason. By the design review's arguments (Surviving mutants of release 2.0)
the five survivors change no port or ring value under any allowed input, and
no test of ours has caught one. All 9 steps of the make target passed. The
release commit is 6aaf6e1, which builds run 43's layout, since the commits
after 8eab04d change only documents, run records and the picture. Power
figures are estimates, since the SRAM view is typical only.

.. csv-table::
   :header-rows: 1
   :widths: 28 22 32 18

   "target", "limit", "release 2.0 (run 43)", "source"
   "setup at ss, func and shift", ">= 0", "+0.599 ns (shift +4.23 ns)", "sign-off slack"
   "hold at ss, tt and ff, func and shift", ">= 0", "+0.135 ns (ff)", "sign-off slack"
   "hold buffers", "<= 8% of cell area", "1.18% (1,466 cells)", "``make hold-table``"
   "clk_sym and clk_dsp insertion at ss", "3.0 to 3.5 ns", "clk_sym 3.316 to 3.429 ns, clk_dsp 3.155 to 3.422 ns", "``make clock-report``"
   "skew within a domain at ss", "<= 0.6 ns", "0.270 ns (scan_clk in shift), 0.267 ns (clk_dsp)", "``make clock-report``"
   "clk_sym/clk_dsp crossing offset at ss", "<= 0.1 ns", "0.045 ns (142 pairs)", "``make clock-report``"
   "clock slew at tt", "<= 150 ps", "113 ps", "sign-off clocks"
   "static IR drop per rail", "<= 3%", "1.27%", "sign-off ir"
   "cycles of one pass", "<= 8,700", "8,499", "testbench, workload run (``make bench-figures``)"
   "burst end to first tap write, eight passes", "<= 83,333 cycles (1 ms)", "70,077", "testbench, workload run"
   "die area", "<= 5,300,000 um2", "5,291,852 um2 (release 1.0's outline and pins)", "sign-off goals"
   "cells", "<= 86,000", "37,384 synthesized, 68,691 placed", "sign-off size, placement"
   "starting utilization", "46%", "48.4% at the floorplan, not met (53.8% at sign-off)", "``make check-floorplan``, sign-off"
   "DRC, LVS, antennas, routing", "clean", "clean", "sign-off decks and layout"
   "power on the workload at tt", "estimate", "123.35 mW (release 1.4: 118.85 mW)", "sign-off power"
   "energy of an eight-pass burst at tt", "estimate", "90.4 uJ over 929 us (release 1.4: 155.1 uJ over 1,736 us)", "``make power-burst``"
   "power between bursts at tt", "<= 25% of the baseline's 17.54 mW", "2.929 mW, 16.7% (estimate)", "``make power-spell``"
   "coverage", ">= 90% of lines and branches", "99.4% and 99.3%", "sign-off coverage"
   "mutants", ">= 26 of 30 and 14 of 20", "25 of 30 (pending) and 18 of 20", "sign-off mutants"
   "scan", "every chain shifts and captures", "8 chains of 1,442 or 1,443 flops bit exact, 32,942 gated bits, 0 wrong", "``make scan-shift``, ``scan-capture``"
   "spare cells", "1 to 3% of cell area, every cell within 150 um", "152 clusters, 2.37%", "``make spare-check``"

Closed and open in release 2.0
------------------------------

Release 2.0 closes the grade's cycle targets and every timing and power
target of the specification, and every layout target but the starting
utilization. Open in release 2.0:

* The starting utilization is 48.4%, not the required 46%, because at 112
  lanes 46% needs a 5.56 mm2 die, over the 5.30 mm2 limit, so the grade keeps
  release 1.0's core, footprint and pins (plan, Release 2.0).
* Sign-off's mutation check over all modules caught 25 of 30 (pending). Its
  five survivors were each argued unobservable and tried by the burst edge
  bench, by 524 runs compared at every port and by a longer proof time.
* The 56-lane grade of this tree is simulated only. The 56-lane block is
  shipped as release 1.4's signed-off layout, built from its release commit;
  the tree's 56-lane RTL has the grade's faster load and update (16,687
  cycles a pass), so it equals release 1.4 at the ports but not cycle for
  cycle, and it has no layout or equivalence proof against release 1.4.
* The scan patterns of release 1.4 do not fit the grade, whose chains are all
  longer, and there is no ATPG. Scan capture is simulated without delays.
* SRAM timing and power rest on views scaled from the typical one, metal
  density is not checked, and the eight SRAM clock gates are unobservable by
  scan.
* Global routing ends with 1 track of overflow on one gcell edge, which
  detailed routing clears (release 1.3 had 4).

Both reset faults that release 2.1 mends are open in release 2.0 as well.

Release 1.4
-----------

.. image:: layout_rel14.png
   :width: 480
   :alt: routed layout of murter_rft release 1.4, run 38

Release 1.4 adds one read-only ring field, last_cause (bits 67:66), which
tells a ring master what ended the last window: a gap, an early start, a
window while busy or rst_dsp_n, or 00 for a complete window (interface, Loss
cause). It is made in metal only on release 1.3's final layout, whose base
layers are frozen, by rewiring 30 spare cells and four tie cells of six spare
clusters: six flops, spliced into scan chain 0, and 24 gates. Every other port
and ring field is release 1.3's.

At release 1.4 the tree's sources stayed release 1.3's. ``eco/rtl.patch``,
``eco/tb.patch``, ``eco/gates_tb.patch`` and ``eco/model.patch`` turned a copy
of them into release 1.4's (``make eco-sources``), ``eco/change_list.txt`` was
the gate-level change, and ``make metal`` applied it to release 1.3's final
DEF (the physical note, Release 1.4 metal-only change). Its ``make signoff``
builds release 1.3's layout, signs it off, builds the change on it, signs that
off with ``signoff/murter_rft_eco.toml``, and runs the project checks on it.
These files and targets stand in the release commit 3f596be, and release 2.0
folded the patches into the sources.

Release 1.4 is signed off. Run 38 is ``make signoff SIGNOFF_ARGS=--record``
of commit f2e65f6 from a clean checkout. The sign-off command ended
``SIGNOFF PASS murter_rft: 28 passed`` on release 1.3's layout and
``SIGNOFF PASS murter_rft-metal: 29 passed; not applicable: lock, rebuilt,
levels, faults, record`` on the change, with ``signoff/pending`` empty, and
all 11 steps of the make target passed. The lock is not applicable in a clone
without it; in the checkout that has it, sign-off's lock check passes on both
configurations. The release commit is 3f596be, which builds run 38's layout,
since the commits after f2e65f6 change only documents, run records, the
picture, the tools' notes and check targets that ``make signoff`` does not
run. Power figures are estimates, since the SRAM view is typical only.

.. csv-table::
   :header-rows: 1
   :widths: 28 22 32 18

   "target", "limit", "release 1.4 (run 38)", "source"
   "setup at ss, func and shift", ">= 0", "+0.581 ns (shift +8.2 ns)", "sign-off slack"
   "hold at ss, tt and ff, func and shift", ">= 0", "+0.091 ns (ff)", "sign-off slack"
   "hold buffers", "<= 8% of cell area", "1.28% (1,346 cells)", "``make metal-check-hold-table``"
   "clk_sym and clk_dsp insertion at ss", "3.0 to 3.5 ns", "clk_sym 3.299 to 3.378 ns, clk_dsp 3.128 to 3.421 ns", "``make metal-check-clock-report``"
   "skew within a domain at ss", "<= 0.6 ns", "0.294 ns (clk_dsp, and scan_clk in shift)", "``make metal-check-clock-report``"
   "clk_sym/clk_dsp crossing offset at ss", "<= 0.1 ns", "0.072 ns (142 pairs)", "``make metal-check-clock-report``"
   "clock slew at tt", "<= 150 ps", "112 ps", "sign-off clocks"
   "static IR drop per rail", "<= 3%", "1.36% (24.4 mV, VPWR)", "sign-off ir"
   "cycles of one pass", "<= 17,400", "16,907", "testbench, workload run"
   "burst end to first tap write, eight passes", "<= 166,666 cycles (2 ms)", "137,341", "testbench, workload run"
   "die area", "<= 5,300,000 um2", "5,291,852 um2 (release 1.0's outline and pins)", "sign-off goals"
   "cells", "<= 72,000", "27,794 synthesized from the patched RTL; release 1.3's placed cells", "sign-off size, placement"
   "metal-only change", "no cell added, removed, resized or moved", "0, 0, 0, 0; 73 nets routed (at most 73)", "sign-off frozen and goals"
   "masks changed", "none at li1 and below, none of met4, via4, met5", "mcon, met1, via, met2, via2, met3", "``make mask-table``"
   "DRC, LVS, antennas, routing", "clean", "clean", "sign-off decks and layout"
   "power on the workload at tt", "<= 120.04 mW (1.2 baseline)", "118.85 mW (estimate)", "sign-off power"
   "power between bursts at tt", "<= 25% of the baseline's 17.54 mW", "3.007 mW, 17.1% (estimate)", "``make metal-check-power-spell``"
   "coverage", ">= 90% of lines and branches", "99.4% and 99.3%", "sign-off coverage"
   "mutants", ">= 26 of 30 and 14 of 20", "26 of 30 and 18 of 20 (survivors 0, 1, 7, 24, 95, 105)", "sign-off mutants"
   "loss cause", "every code, meeting causes, resets, one window a capture", "10 runs of the cause bench pass; 8 of 8 mutants of the new logic killed", "sign-off bench, ``make eco-cause-mutants``"
   "scan", "every chain shifts and captures", "8 chains bit exact (chain 0 now 1,115), 25,045 gated bits, 0 wrong", "``make metal-check-scan-shift``, ``metal-check-scan-capture``"
   "spare cells left", "unused spares tied, outputs open", "139 complete clusters of 145, 1,996 cells unused; worst reach 279.5 um", "``make metal-check-spare-check``"

Closed and open in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is the first metal-only change of this block. Two independent
reviews (the design review, rows R1 to R12 and T1 to T7) found no fault in
the function, and their findings on slew, held metal, scan and documents are
mended.

Open in release 1.4:

* The router moves a little of the old wire on nets that only gain a branch
  (47.3 um on run 38, most on two clock leaves), although they are meant to
  keep it. The splice step reports it on every run.
* Six of the 145 spare clusters are used, so a further metal fix beside the
  capture unit or the ring reaches about 280 um for a complete cluster, and
  the spare check only reports that reach.
* Sign-off's mutation draw still counts mutants 1 and 24 as survivors. The
  gate testbench's lone_beats run fails both only through its clock gate
  check, which binds into the clock gate wrappers by hierarchical names.
  Sign-off's benches may not reach inside the design, and its mutation check
  reads the wrappers away, so the run is in release 1.4's configuration
  without that check and does not fail them there.
* No mutant of sign-off's draw falls in the new logic; the project's eight
  mutants of it are all killed by the cause bench and the patched testbench.
* The scan patterns of release 1.3 no longer fit (chain 0 grew by six flops),
  and four of the new flops have no reset. No patterns were generated.

The weaknesses of release 1.3 (the release history, Release 1.3) remain:
SRAM timing and power rest on views scaled from the typical one, metal density
is not checked, scan capture is simulated without delays and there is no ATPG,
and the seven SRAM gates are unobservable by scan.

Release 1.3
-----------

.. image:: layout_rel13.png
   :width: 360
   :alt: routed layout of murter_rft release 1.3, run 34

The routed layout of release 1.3 (run 34), with the seven SRAMs at the edges,
the logic between them and the crossing registers at the core centre.

Release 1.3 is a base-layer revision of release 1.2, with the same function at
every port and ring field (the locked testbench passes unchanged). It places
clusters of spare gates, flops, a clock gate and tie cells beside every part of
the logic, so that later fixes need new metal only (the physical note, Spare
cells). Every clock gate now takes scan_en as its test enable instead of
scan_mode, so a scan capture edge sees each gate's functional enable (review
item C6). 

Release 1.3 is signed off. Run 34 is ``make signoff SIGNOFF_ARGS=--record``
of commit 6a2b575 from a clean checkout, and its sign-off command ends
``SIGNOFF PASS murter_rft: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``, with ``signoff/pending`` empty and every project
check passing. The lock is not applicable in a clone without it; in the
checkout that has it, sign-off's lock check passes (3 of 3). The release
commit is c54f335, which builds run 34's layout, since the commits after 6a2b575 change
only documents, run records, the picture and two checks that ``make signoff``
does not run. Power figures are estimates, since the SRAM view is typical
only.

.. csv-table::
   :header-rows: 1
   :widths: 28 24 30 18

   "target", "limit", "release 1.3 (run 34)", "source"
   "setup at ss, func and shift", ">= 0", "+0.581 ns (shift +8.218 ns)", "sign-off slack"
   "hold at ss, tt and ff, func and shift", ">= 0", "+0.091 ns (ff)", "sign-off slack"
   "hold buffers", "<= 8% of cell area", "1.28% (1,346 cells)", "``make hold-table``"
   "clk_sym and clk_dsp insertion at ss", "3.0 to 3.5 ns", "clk_sym 3.299 to 3.378 ns, clk_dsp 3.128 to 3.421 ns", "``make clock-report``"
   "skew within a domain at ss", "<= 0.6 ns", "0.294 ns (clk_dsp, and scan_clk in shift)", "``make clock-report``"
   "clk_sym/clk_dsp crossing offset at ss", "<= 0.1 ns", "0.072 ns (142 pairs)", "``make clock-report``"
   "clock slew at tt", "<= 150 ps", "112 ps", "sign-off clocks"
   "static IR drop per rail", "<= 3%", "1.36% (24.4 mV, VPWR)", "sign-off ir"
   "cycles of one pass", "<= 17,400", "16,907", "testbench, workload run"
   "burst end to first tap write, eight passes", "<= 166,666 cycles (2 ms)", "137,341", "testbench, workload run"
   "die area", "<= 5,300,000 um2", "5,291,852 um2 (release 1.0's outline and pins)", "sign-off goals"
   "cells", "<= 72,000", "27,873 synthesized, 57,782 placed with 2,030 spares (taps and fill aside)", "sign-off size, placement"
   "SRAM area", "seven 512 x 32 macros", "1,991,769 um2", "sign-off goals"
   "utilization at the floorplan", "46%", "46.0%", "``make check-floorplan``"
   "DRC, LVS, antennas, routing", "clean", "clean", "sign-off decks and layout"
   "power on the workload at tt", "<= 120.04 mW (1.2 baseline)", "118.84 mW (estimate)", "sign-off power"
   "power between bursts at tt", "<= 25% of the baseline's 17.54 mW", "3.003 mW, 17.1% (estimate)", "``make power-spell``"
   "clock gates closed between bursts", "no edge from writeback end to next window, a lone beat's edges only", "18 gates, no edge beyond the bounds in either testbench", "testbench, ``make bench-gates``"
   "coverage", ">= 90% of lines and branches", "99.7% and 99.6%", "sign-off coverage"
   "mutants", ">= 26 of 30 and 14 of 20", "26 of 30 and 18 of 20 (survivors 0, 1, 7, 24, 95, 105)", "sign-off mutants"
   "average power over a 20 ms refresh at tt", "none (reported)", "13.06 mW (estimate; baseline 26.44 mW)", "the plan's formula"
   "spare cells", "complete clusters in every region of the plan", "145 clusters of 14 cells, 2,030 cells", "``make spare-check``"
   "spare share of standard-cell area", "1% to 3%", "2.79% (16,872 um2)", "``make spare-check``"
   "distance of every function cell to a complete spare cluster", "<= 150 um", "142.8 um at most", "``make spare-check``"
   "scan capture, every clock gate's enable", "each gate follows its enable", "18 gates, each set to 0 and 1, 0 wrong bits", "``make scan-capture``"

Closed and open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 closes review item C6. A gate enable stuck at 0 or 1 now shows in
the registers behind that gate after a capture edge, and ``make scan-capture``
checks every gate on run 34's final netlist. ``make spare-check`` checks the
spare clusters on the final DEF of the same run. The clock gate check no
longer assumes that no cap_valid beat comes between bursts: the gate
testbench sends lone beats and holds each gate to the edges that a beat needs.
The review of release 1.3 (the design review, rows S1 to S7) found three
serious faults in the spare plan, and each is mended or stated.

Open in release 1.3:

* A metal-only fix reaches a spare output only through a new mcon, so the
  method counts mcon with the metal layers that may change. If the chip's mask
  plan freezes mcon, no spare output can be used. The script of a metal-only
  change is not written yet.
* A spare clock gate must take its clock from a tree net that arrives by about
  3.1 ns at ss, and a spare flop that a fix uses joins no chain unless it is
  spliced into one (the physical note, Spare cells).
* The spares' share is 3.13% of the standard-cell area at the detailed
  placement, so CI reports it there and only the final layout is judged
  (2.79%). The worst function cell stands 142.8 um from a cluster, 7.2 um
  inside the 150 um target.
* The seven SRAM gates clock only their macros, which scan_mode deselects, so
  no scan pattern sees them. The scan capture check has no delays, skips 48
  flops whose data comes from an unreset SRAM read register, and is no ATPG.
* Sign-off's mutation draw still counts mutants 1 and 24 as survivors, since
  its runs bind no gate check; the gate testbench's lone_beats run fails both.

These weaknesses of release 1.2 remain:

* Timing on SRAM pins rests on ss and ff views scaled from the typical one,
  and power and IR drop on 5 mW for each SRAM. Metal density is not checked,
  and DRC and LVS take the SRAMs as the kit's black boxes.
* The equivalence of the layout netlist with the RTL holds scan_en at 0 and
  leaves some compare points to 20,000 random cycles instead of a proof. No
  fault coverage of scan test has been measured.
* The capture shadow compares at the falling edges of clk_sym only, on the RTL
  only, and starts both copies at zero.
* Each reset must be held low for four cycles of its own clock (review item
  W9), and the gate testbench checks readiness after a short rst_dsp_n pulse at
  the fourth clk_sym edge only.
* The power breakdown counts a register that draws under 1 nW as stopped.

The chip's open items are in the integration notes (Open items), and the
limits of each check in the project checks (Unchecked and weak points).

Release 1.2
-----------

.. image:: layout_rel12.png
   :width: 360
   :alt: routed layout of murter_rft release 1.2, run 32

The routed layout of release 1.2 (run 32): the seven SRAMs along the north and
south edges and at the west and east ends, the logic between them, the
crossing and free-running registers in the marked region at the core centre,
and the clock pins, clock muxes and burst gates at the middle of the south
edge.

Release 1.2 is commit 239b75d and was signed off by run 32, ``make signoff
SIGNOFF_ARGS=--record`` of commit deaa009 from a clean checkout. The sign-off
command ended ``SIGNOFF PASS murter_rft: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record`` in modes func and shift at ss, tt
and ff, with ``signoff/pending`` empty. The project's checks (xcheck,
scan-shift, clock-report, hold-table, check-floorplan, power-spell) all
passed. The lock check was not applicable in the clone, which had no lock
beside it, and in the checkout that has the lock it passed (3 of 3 items). The
release commit brought the notes to run 32, and between deaa009 and 239b75d
only documents, run records and the picture changed.

The release kept release 1.1's function at every port and ring field (the
locked testbench of 1.1 passed unchanged). Two burst gates at the roots of the
clk_sym and clk_dsp trees stop every register of those domains between bursts
except the reset synchronizers, the reset-state chains, the three
clk_sym/clk_dsp crossings and the burst enables. A third gate stops the
capture unit through a burst's passes. cap_valid, tap_ack, a reset of either
domain and the configuration handshake open them, and the first beat of an
unannounced window is taken as before (the plan, Power between bursts). At tt
the power between bursts fell from 17.54 mW to 3.036 mW (17.3%), the
workload's from 120.04 mW to 118.49 mW and the average over a 20 ms refresh
period from 26.44 mW to 13.06 mW, against the baseline of run 20.

Since run 28 the layout has kept release 1.0's outline, SRAM places and signal
pins to the nanometre, so a chip floorplan made for 1.0 takes it as it is (the
integration notes, Release 1.2). The interface now asks each reset to be held
low for four cycles of its own clock (review item W9, which releases 1.0 and
1.1 share). The flow gained a last stage, the antenna fix, which buffers the
nets that sign-off's antenna check finds on the ECO layout. The hand-off views
came from ``make handoff`` on the signed-off layout.

Runs 26 and 30, the earlier clean-checkout sign-offs of 1.2, failed on one
npc.2 marker and one antenna net. Both were mended in the flow (runs 28 and
31). The open items at release were a scan test that cannot see a gate's
functional enable (review item C6, closed in release 1.3) and the clock gate
check's assumption that no cap_valid beat comes between bursts.

Release 1.1
-----------

.. image:: layout_eco1.png
   :width: 360
   :alt: routed layout of murter_rft release 1.1, run 19

The routed layout of release 1.1 (run 19), the ECO on release 1.0's final
database.

Release 1.1 is commit 38605f3. It added the ring field next_step_shift (bits
71:68, read and update, reset 0), which gives the NEXT taps a step of their
own where it is not 0 (the interface). A ring master that keeps those bits at
0 sees release 1.0 at every port. Release 1.1 also mended fault W8 of 1.0. A
burst whose first tap read was answered after its window had completed started
its passes on the previous burst's taps, and now waits for its own.

The change was a patch of the RTL, model and testbench
(``eco/next_step_shift.patch`` at that commit), and the layout is an ECO on
1.0's final database. It has 18 new and 41 changed registers, the changed
cones built in from the resynthesized netlist, the old cones swept and the new
flops stitched into chains 0 and 7, and no cell of 1.0 moved (the Release 1.1
ECO document at that commit). Every target of the specification holds on the
ECO layout.

It was signed off as an ECO by ``make eco-signoff``, and run 19 is that target
from a clean checkout of commit 7af9ccf. The sign-off command on the ECO's
configuration ended ``SIGNOFF OPEN murter_rft-eco1: 28 passed; open: goals``.
Lock, rebuilt, levels, faults and record were not applicable, because the
clone had no lock to compare and this first run of the configuration wrote
its record figures. The project's eight checks on the ECO layout and the 1.1
RTL all passed. The open item, listed in that commit's ``signoff/pending``,
was one of the ECO's own goals: 1,708 nets were routed again against 1,600.
Commit 38605f3 is the release because it builds the same layout as 7af9ccf
(the commits between them add only documents, run records, the testbench
targets of the patched copy and a broken copy for them) and holds run 19's
records and the release notes. The hand-off views came from ``make
eco-handoff`` at the release commit.

Release 1.0
-----------

.. image:: layout.png
   :width: 360
   :alt: routed layout of murter_rft release 1.0, run 16

The routed layout of release 1.0 (run 16).

Release 1.0 is commit 58994c3, the first release. Its layout is the one that
the flow builds from commit 6ad3aee, and run 16 is ``make signoff`` of that
commit from a clean checkout. The whole sign-off run ended ``SIGNOFF PASS
murter_rft: 30 passed`` in modes func and shift at ss, tt and ff (frozen,
rebuilt, levels and faults not applicable), and the project's checks (xcheck,
scan-shift, clock-report, hold-table, check-floorplan) all passed. Run 17
repeated ``make signoff`` from a clean checkout of the release commit and gave
the same layout, verdict and figures.

The release commit changes no file that the layout is built from. After
6ad3aee it brings the documents and pictures to run 16, adds the testbench to
CI and mends the damaged copy that ``make clock-report-bad`` builds. No tag
names the release, and an earlier text of these notes and of run 17's record
that named a tag v1.0 was wrong. The hand-off views came from ``make handoff``
on the same layout.

Sign-off did not check metal density, and its DRC and LVS took the SRAMs as
the kit's black boxes. Its equivalence of the layout netlist with the RTL held
scan_en at 0 and left 83 of its 28,133 compare points to 20,000 random cycles
instead of a proof (run 16). Fault W8 (a slow first tap read of a later burst)
was found after the release and is mended in 1.1 only. The mutant survivors
are explained in the review.
