Project checks
==============

Sign-off judges the final layout with its own checks. Next to it we run a few
short checks of our own, on what sign-off does not measure: the equivalence of
the CI netlist, unknown outputs after reset, the scan chains in shift, the
clock trees at the crossings, the hold buffers, the hand-off views, the clock
gates between bursts and the idle power. Each target prints one PASS or FAIL
line with its figures and stops make on a FAIL. A missing input, a crash, a
time-out or a line that the judging script can't read is a FAIL as well. Most
checks also have a ``-bad`` target that runs them on a broken input and passes
only when the check fails in the expected way. The tool commands are in the
make includes under ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 28 30

   * - target
     - input
     - judged
     - result
   * - ``equiv-ci``
     - stitched netlist of 3_global
     - equal to the RTL, with scan_en at 0
     - PASS in CI, on fresh clones of commits 6ad3aee and 82d9913 (the same
       RTL and flow as run 16) up to global placement
   * - ``equiv-ci-bad``
     - the same netlist with two output drivers swapped
     - the checker finds the difference
     - PASS on the frozen RTL, the difference found in 74 s
   * - ``equiv-synth``
     - synthesized netlist
     - equal to the RTL
     - run 16: PASS in 15 s
   * - ``xcheck``
     - RTL in four states
     - no unknown output once the resets have acted
     - run 16 (its ``make signoff``): PASS, every output known once the
       resets have acted, the writeback of 448 taps ended at 114 us
   * - ``xcheck-bad``
     - RTL with a reset taken off (two patches)
     - each patch gives unknown outputs
     - PASS on the frozen RTL: 13 and 402 errors for the two patches
   * - ``scan-shift``
     - latest stitched netlist (8_eco)
     - every chain shifts bit exact after its length
     - run 16 (its ``make signoff``): PASS, 8 chains of 1,106 flops shift
       bit exact
   * - ``scan-shift-bad``
     - the same netlist with chain 3 cut
     - wrong bits on chain 3 alone
     - run 16: PASS, chain 3 has 65 of 129 bits wrong and the others none
   * - ``clock-report``
     - latest database from the tree on (8_eco), SPEF per corner
     - insertion, skew and crossing offset
     - run 16: PASS, 15 of 15 targets met; crossing offset -0.027 ns at ss
       over 141 pairs (limit 0.1 ns)
   * - ``clock-report-bad``
     - the same database with a delay cell as a crossing leaf buffer
     - the crossing offset fails at that leaf
     - run 16: PASS, crossing offset +0.476 ns into that leaf
   * - ``clock-pairs``
     - the same database, ss
     - nothing: a report of the worst crossing pairs' branches, without PASS
       or FAIL
     - not run on run 16; last used in run 13
   * - ``hold-table``
     - the same database
     - hold-buffer area at most 8% of standard-cell area, every hold buffer in
       a path class
     - run 16: PASS, 1,244 hold buffers, 7,283 um2, 1.30% of standard-cell
       area, each in a path class
   * - ``hold-table-bad``
     - the same database with 5,000 extra cells under hold-buffer names
     - the share breaks the 8% bound
     - run 16: PASS, the share rises to 9.38%
   * - ``hold-table-class-bad``
     - the same database with one hold buffer's load cut off
     - that buffer fails in no path class, by name
     - run 16: PASS, hold51197 found in no path class
   * - ``check-floorplan``
     - DEFs of 1_floorplan and 3_global
     - utilization, channels, bands, pin sides, orientations, chains
     - run 16 (its ``make signoff``): PASS, 0 of 99 items failed,
       utilization 46.0%, 8,848 scan flops each on one chain
   * - ``check-floorplan-bad``
     - the floorplan with a turned SRAM and a capture pin on the wrong edge
     - the floorplan check fails
     - run 16: PASS, 4 items fail (the turned SRAM, its channel and
       blockage, cap_valid on the wrong edge); CI runs it too
   * - ``check-views``
     - derived SRAM views
     - no corner view looser than the kit's typical one, and a looser one
       caught
     - PASS in CI on fresh clones of commits 6ad3aee and 82d9913
   * - ``clock-gates-bad``
     - RTL with the clock gate of lane group 3 held open, workload run
     - the workload run fails on that gate alone
     - PASS on the frozen RTL, 2 errors on lane group 3's gate alone (it
       reads no layout)
   * - ``handoff-check``
     - hand-off views of the final layout (8_eco)
     - every view read back by the tool that takes it
     - run 16: PASS, 16 views read without error (hand-off document, What
       each view models)
   * - ``handoff-check-bad``
     - the views with a LEF 10 um narrower and a tt SPEF cut in half
     - both are found, the ss and ff SPEFs stay clean
     - run 16: PASS, the narrow LEF and the cut tt SPEF were found
   * - ``power-idle``
     - final netlist and database (8_eco), tt extraction, idle-window dump
     - power over the first idle window, every pin annotated
     - run 16, in its record: 16.99 mW at tt, 7.56 mW of it the clock trees
       (run 14 gave 17.49 mW on run 11's layout)
   * - ``power-idle-bad``
     - the same dump without every other net
     - the report refuses the dump
     - run 16: PASS, 80,789 pins without activity

The results of run 16 come from its final layout, the release layout that
``make signoff`` built from a clean checkout of commit 6ad3aee. Run 16's own
``make signoff`` ran ``xcheck``, ``scan-shift``, ``clock-report``,
``hold-table`` and ``check-floorplan`` after the sign-off command, which
passed all 30 of its checks, and all five passed. ``clock-report``,
``hold-table``, ``handoff-check``, ``power-idle`` and the bad inputs were also
run, after ``make handoff``, on a copy of that layout whose DEF, netlist, GDS
and parasitics are byte for byte run 16's, and the clock and hold reports of
both are equal. The sections below give the figures of run 16 where a check was run on it,
and else those of the run named there. ``equiv-ci`` needs the layout only up to
global placement, so CI runs it on every landing.

Equivalence
-----------

``equiv-ci`` writes the netlist from the global placement database, after the
chains are stitched, and proves it equal to the RTL. Synthesis runs a second
time with its inner stages kept, which guide the equivalence checker. That run
gives the flow's netlist byte for byte, and the target prints a note when it
does not. The stitched chains end on scan_out, which the RTL ties low, so that
port is taken off both sides. scan_en is held at 0, and with four clocks the
rule against glitches on clocks and resets is off, so glitches and the
crossings are left to sign-off. A proof counts only when the cells that the
checker dropped are exactly the netlist's cells without pins (the taps).

The frozen RTL is proven equal to both netlists (CI and run 16). ``equiv-ci-bad`` swaps the
drivers of tap_addr[0] and tap_addr[1] in the stitched netlist
(``tests/cases/equiv_swap_outputs.py``), and the checker reported a difference
at tap_addr[0] with exit 1.

An earlier build showed one more way to fail. There the netlist had been
synthesized from older RTL, because the run kept the layout stages with
``make -o``, and the checker ran 218 s to an undecided result (exit 2). The
target now compares the RTL with the hashes in the synthesis stamp first.

.. list-table::
   :header-rows: 1

   * - case
     - before the stamp test
     - after
   * - netlist older than the RTL
     - FAIL after 218 s, no answer
     - FAIL at once, named as stale RTL

Four-state reset check
----------------------

``xcheck`` runs ``tb/murter_rft_xcheck_tb.sv`` on the RTL, with the kit's cell
models for the clock muxes and clock gates and a copy of the SRAM model with
VERBOSE at 0. The bench drives every functional input unknown while the resets
are asserted. It checks the ring outputs from the first clk_ring edge, since
they have an asynchronous reset, and the clk_sym outputs from the sixth clk_sym
edge, once the reset state has passed the synchronizers. After the release it
sets pass_count to 0 over the ring and runs one 1,024-beat window, a ring
capture with 72 shifts, and the whole burst up to the writeback of all 448
taps, which ended at 114 us. A burst that writes fewer taps within 12,000
clk_sym cycles is a FAIL, so the run can't pass without reaching the
writeback.

The first version of the bench held the inputs at 0 in reset, checked only
from 40 cycles after the release and ended during the tap reads. A probe that
takes the reset off ring_out_ctrl survived it, because the flop follows a known
ring_in_ctrl on every edge. The bench was changed as above, and both patches
under ``tests/cases/`` now fail.

.. list-table::
   :header-rows: 1

   * - patch
     - first bench
     - current bench
   * - ``xcheck_unreset_tap_we.patch``
     - FAIL, 103 unknown outputs
     - FAIL, 394 unknown outputs, first at 128 ns
   * - ``xcheck_unreset_ring_out.patch``
     - PASS (survived)
     - FAIL, 10 unknown outputs, first at 53 ns

Scan shift
----------

``scan-shift`` writes the netlist of the latest stitched stage and simulates it
with the kit's functional cell models and no timing. scan_mode and scan_en are
1, the resets are held high and scan_clk runs at 40 ns. Each chain gets a
random pattern of its length plus 128 bits, and every bit at scan_out must equal
the bit that entered exactly one chain length earlier. The lengths come from
the stitching log of global placement, not from the netlist. The two lockup
latches add no cycle. On the final netlist of run 16 (8_eco), in its
``make signoff``:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - bits checked
     - wrong
   * - 0 to 7
     - 1,106
     - 129
     - 0

On the routed netlist of run 02, whose chains had 1,085 and 1,086 flops,
``scan-shift-bad`` tied the scan input of the third flop of chain 3 low
(``tests/cases/scan_cut_chain.py``, which follows the chain through buffers and
latches). Chain 3 then had 63 of 129 bits wrong and the other chains none. On
run 16 it cut chain 3 at lane group 4, and 65 of 129 bits were wrong on chain 3
alone.

Scan capture
------------

Since every clock gate's test enable (SCE) moved from scan_mode to scan_en,
a gate is forced open only while the chains shift. In a capture cycle
(scan_mode 1, scan_en 0) each gate follows its functional enable (GATE), so a
tester pattern can see an enable that is stuck. ``make scan-capture`` shows
this on a layout's netlist. It loads every chain, drops scan_en for exactly one
edge of scan_clk, unloads the chains and checks every flop behind a gate
against what its gate allowed. ``make scan-capture-bad`` puts one gate's SCE
back on scan_mode and must see that gate fail and no other.

The netlist is written from the saved database of ``SCAN_STAGE``, as for the
scan shift check, and the check never builds a stage itself. A script then
reads the netlist and writes the bench's tables. It follows each chain from
scan_in to scan_out through buffers, inverter pairs and lockup latches, and the
lengths must match the stitching log. It follows each gate's GCLK through the
clock tree to the flops, macros and gates that it clocks, so the capture gate
is found below the clk_sym burst gate and the eight lane group gates and
seven SRAM gates below the clk_dsp one. Finally it traces each GATE back
through the logic to chain flops, with the ports at the values that the bench
holds, and picks the few care bits that set the enable to 0 or 1 whatever the
other bits are. Every gate must be set to 0 and to 1 with every gate above it
enabled. On the new netlist three patterns do this:

.. list-table::
   :header-rows: 1

   * - pattern
     - care bits
     - enables set
   * - 0
     - 3
     - both burst gates 0
   * - 1
     - 22
     - both burst gates 1, the capture gate, lane group gates and SRAM gates 0
   * - 2
     - 6
     - the capture gate, lane group gates and SRAM gates 1

All other bits are random. The bench drives the pins like a tester. scan_clk
has a 40 ns period, scan_en and scan_in change 12 ns after a rising edge (so
scan_en falls and rises while scan_clk is high) and scan_out is strobed 16 ns
before the next edge. Unloading one pattern loads the next. The resets are
pulsed low once at the start, which clears the registers that are in no chain,
and are then held high. clk_dsp, clk_sym and clk_ring are held low, and so is
every functional input (cap_valid among them).

Just before the capture edge the bench samples each gate's GATE and each
flop's next state from its own pins. For a plain flop the next state is D, for
an enable flop it is D or Q as DE selects, and an asserted reset or set gives
the reset value. A flop is expected to unload its next state if its own gate
and every gate above it were enabled, and to unload its loaded bit otherwise.
A bit that should have been held is charged to every closed gate on its way,
since each of them passed the edge, and a missed capture is charged to the
flop's own gate. At every gate the bench also counts the edges on CLK and GCLK
while scan_en is low, and GCLK must carry CLK's edge when GATE is 1 and none
when it is 0.

A gate counts as seen in a state only when every gate above it was enabled
and a fault would show. For a gate that clocks flops, at least one of them must
have had a next state that differs from its loaded bit. For an SRAM gate, its
CLK must have had the capture edge. The check fails on a wrong bit, on a GCLK
count that disagrees with GATE, on a gate not seen in both states, and on a
flop whose Q differs from its loaded bit before the capture edge (which would
mean that the chain tables are wrong). Each gate gets one line, for example::

   gate u_capture_gate: 267 flops, enable 0 seen in 1 and 1 in 1 patterns, 534 held and
   267 captured compared (121 and 68 differing from the load), 0 with X on D, 0 wrong
   bits, GCLK right in 3 of 3 patterns: PASS

The runs below are on the netlists of run 33 (the build with the ECO fix,
before the scan_en pin and delay line fixes) and of run 32, release 1.2's
signed-off layout, whose gates still take scan_mode as their test enable.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
   * - ``scan-capture``
     - run 33, 4_detail
     - PASS: 18 gates, 3 patterns, 25,017 gated flop bits compared (15,078
       held, 9,939 captured), 0 wrong, 96 bits of 48 flops with X on D, and
       1,518 bits of the 506 ungated flops captured as expected
   * - ``scan-capture``
     - run 33, 7_route and 9_fix
     - PASS, with the same counts
   * - ``scan-capture-bad``
     - run 33, 4_detail and 9_fix
     - PASS: u_capture_gate alone fails, 57 wrong bits and GCLK wrong in 1 of
       3 patterns
   * - ``scan-capture``
     - run 32, 9_fix and 4_detail
     - FAIL, as expected: all 18 gates fail. 2,745 wrong bits behind the
       clk_dsp burst gate, 85 behind the clk_sym one, 58 behind the capture
       gate, 401 to 702 behind each lane group gate, and GCLK wrong at every
       SRAM gate

Each run took 10 to 17 s, netlist and tables included.

What the check can't see:

* The seven SRAM gates clock only their macro. The macro is deselected in
  scan_mode (csb0) and the wrappers' read registers are not in the chains, so
  a tester cannot observe these gates. The check compares only their GCLK pulse
  in simulation.
* 48 flops behind the clk_dsp burst gate read the SRAM wrappers' read data
  (u_tap_store.rd_value, for example), which is X in simulation because those
  registers have no reset. Their 96 captured bits are counted apart and not
  compared. A tester would mask them.
* The 215 SRAM wrapper flops that are in no chain are clocked but never
  observed.
* The eight lane group gates share one enable register, so they are always
  seen in the same state. The tables trace each gate's own GATE net, so a lane
  group gate whose enable were wired apart from the others would still be set
  both ways.
* GATE is sampled from the netlist, so the check shows that every gate obeys
  its enable and that every enable can be set both ways from the chains. It
  does not show that the enable logic is right, which the equivalence check
  and the testbench cover. An enable tied to a constant fails already when the
  tables are made, because no pattern can set it both ways.
* The simulation uses the kit's functional models without timing, so races
  between the gated and ungated branches at the capture edge and the lockup
  latches' timing are left to sign-off timing in shift mode. No stuck-at
  coverage figure is computed.

Clock trees
-----------

``clock-report`` reads each mode and corner in a session of its own, with that
corner's SPEF where routing wrote one. Arrivals are late arrivals at the clock
pins of the edge-triggered registers and SRAMs, taken from the clock port with
the variation derates off. Skew is the spread of arrivals over a whole domain.
The crossing offset is the capture minus the launch arrival of every register
pair between clk_sym and clk_dsp. The one scan link between the trees, a lockup
latch into a scan input, is left out of it.

On the final layout of run 16 (8_eco, with its SPEF at each corner):

.. list-table::
   :header-rows: 1

   * - clock (ss)
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - clk_sym
     - 466
     - 3.205
     - 3.324
     - 3.380
     - 0.175
   * - clk_dsp
     - 8,410 and 7 SRAMs
     - 3.157
     - 3.332
     - 3.467
     - 0.310
   * - clk_ring
     - 187
     - 3.188
     - 3.321
     - 3.330
     - 0.142
   * - scan_clk (shift)
     - 9,063 and 7 SRAMs
     - 3.839
     - 4.013
     - 4.149
     - 0.310

All 15 targets are met. Skew stays under 0.6 ns in every domain at every
corner (0.310 ns at most), and clk_sym and clk_dsp reach their registers within
the 3.0 to 3.5 ns window at ss. The crossing offset is -0.027 ns at ss against
0.1 ns, over 141 pairs, at ``u_rate_buffer.u_handoff_beat.held_word[57]`` to
``dst_word[57]``. The 139 handoff pairs hold the worst pair, and the 2 pairs of
the reset-state synchronizers reach +0.019 ns. At tt and ff the offset is
-0.018 and -0.010 ns. The figures agree with the flow's own clock report of the
ECO stage to 1 ps.

On the routed layout of run 02, before the crossing branches, the same check
missed two targets at ss: clk_sym insertion started at 2.995 ns, and the
crossing offset reached -0.236 ns at the reset-state synchronizer. There
``clock-report-bad`` swapped the leaf clock buffer of
``u_handoff_command.dst_word[5]`` for a delay cell
(``tests/cases/clock_late_crossing.tcl``), and the check reported a crossing
offset of +1.228 ns into that leaf and a clk_dsp skew of 1.243 ns. On run 16
that flop hangs on a leaf of the mirrored crossing branches, which the layout
marks dont_touch, so the damaged copy lifts the mark before the swap. The
check then reports +0.476 ns at ``u_handoff_command.dst_word[6]`` and a clk_dsp
skew of 0.671 ns.

Hold buffers
------------

``hold-table`` counts the cells that timing repair named hold<number> and
compares their area with the standard-cell area without taps, fill and decap.
It also gives the worst hold slack of each path class in every mode and
corner, with the derates of each mode's SDC, puts every hold buffer in the
path classes of the paths through it, and writes the tables to
``build/checks/hold_table.rst``. On the final layout of run 16:

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share
   * - 1,244
     - 7,283
     - 561,335
     - 1.30% (limit 8%)

.. list-table::
   :header-rows: 1

   * - worst hold slack (ns)
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
   * - crossing clk_sym to clk_dsp
     - 0.713
     - 0.310
     - 0.165
     - n/a
     - n/a
     - n/a
   * - crossing clk_dsp to clk_sym
     - 0.904
     - 0.403
     - 0.226
     - n/a
     - n/a
     - n/a
   * - register, one clock
     - 0.628
     - 0.280
     - 0.151
     - 0.628
     - 0.280
     - 0.151
   * - SRAM input pins
     - 0.775
     - 0.416
     - 0.260
     - 0.775
     - 0.416
     - 0.260
   * - scan pins (SCD, SCE)
     - 0.632
     - 0.288
     - 0.159
     - 0.632
     - 0.288
     - 0.159
   * - from input ports
     - 1.454
     - 0.669
     - 0.445
     - 10.591
     - 9.273
     - 8.823
   * - to output ports
     - 4.156
     - 2.108
     - 1.282
     - 0.735
     - 0.412
     - 0.255
   * - all paths
     - 0.628
     - 0.280
     - 0.151
     - 0.628
     - 0.280
     - 0.151

The table's classes are those of the hand-off document (Hold buffers and hold
slack), which gives the count and area of the hold buffers in each class too.
On run 16 the share and the worst hold slack of each scene match the ECO
stage's own timing report. On the routed layout of run 02 (777 hold buffers,
1.04% of 532,761 um2), ``hold-table-bad`` added 5,000 unconnected delay cells
under hold-buffer names (``tests/cases/hold_bloat.tcl``), and the share rose to
9.54%, which failed. On run 16 the same 5,000 cells give 9.38%, which fails as
well.

Run times
---------

Times in the table are wall-clock, with at most three threads, from the runs
that first gave this record's figures (run 02's layout for the layout checks).

.. list-table::
   :header-rows: 1

   * - target
     - time (s)
     - bad input (s)
   * - ``equiv-ci``
     - 22 (13 in the checker)
     - 60
   * - ``equiv-synth``
     - 12
     -
   * - ``xcheck``
     - 0.3
     - 0.5
   * - ``scan-shift``
     - 1.6
     - 3.1
   * - ``clock-report``
     - 11
     - 14
   * - ``hold-table``
     - 15
     - 17

On run 16, with a sign-off run and a CI run beside them on the same machine,
``clock-report`` took 34 s, ``hold-table`` 41 s, ``handoff-check`` 29 s (its
sessions use four threads), ``handoff-check-bad`` 32 s and ``make handoff``
20 s (the timing models are written with eight threads).

Release 1.1
-----------

``make eco-signoff`` runs the release 1.0 checks on the ECO layout (``eco-``
targets, in ``build/eco1/checks/``) and two equivalence checks of the 1.1
netlists. Run 19 ran them from a clean checkout, after the sign-off command.
The ``-bad`` targets below ran on the working build of the same commits,
whose ECO databases are byte for byte run 19's.

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 28

   * - target
     - input
     - judged
     - result
   * - ``eco-frozen-check``
     - the patch stage's change list
     - the committed frozen exceptions are this build's
     - PASS (run 19)
   * - ``eco-xcheck``
     - 1.1 RTL, four states
     - every output known once the resets have acted
     - PASS (run 19): every output known once the resets have acted
   * - ``eco-scan-shift``
     - netlist of the ECO's final database, chain lengths traced by the patch
       stage
     - all 8 chains shift bit exact
     - PASS (run 19): 8 chains of 3_fix shift bit exact, chains 0 and 7 of 1,114 and 1,116 flops
   * - ``eco-clock-report``
     - the ECO's final database and SPEF
     - insertion, skew and crossing offset
     - PASS (run 19): 15 of 15 targets met, insertion as in the README, crossing offset -0.025 ns
   * - ``eco-hold-table``
     - the same
     - hold buffers within 8%, each in a path class
     - PASS (run 19): 1,282 hold buffers, 7,435 um2, 1.32% of standard-cell area
   * - ``eco-check-floorplan``
     - 1.0's floorplan DEF, the ECO's final DEF
     - floorplan rules, and 8 chains through every scan flop
     - PASS (run 19): 0 failed, 8,866 scan flops on the 8 chains
   * - ``eco-check-floorplan-bad``
     - the ECO's final DEF with update_shift[1]'s scan input cut
     - the check finds chain 7 broken
     - PASS: ``FAIL scan chain 7 runs from scan_in[7] to scan_out[7] through
       876 flops``
   * - ``eco-equiv-synth``
     - 1.1 synthesized netlist
     - equal to the 1.1 RTL, scan_en at 0
     - PASS (run 19): equivalent, 15 s
   * - ``eco-equiv-layout``
     - netlist of the ECO's final database, scan_out taken off
     - equal to the 1.1 RTL, scan_en at 0
     - PASS (run 19): equivalent, 14 s
   * - ``eco-bench``
     - 1.1 RTL, 12 runs
     - every run passes
     - PASS, 12 runs (next_step 6.0 s, next_step_ring 8.8 s)
   * - ``eco-bench-bad``
     - four broken copies of the 1.1 RTL in tests/cases
     - each fails the run named for it
     - PASS: a NEXT step one word early fails next_step at address 03e, a
       zero NEXT step taken fails the workload run, a live ring field fails
       next_step_ring, and the W8 mend taken out fails handshake
   * - ``eco-handoff-check``
     - the views of ``make eco-handoff``
     - every view read back
     - PASS, 16 views (the LEF byte for byte 1.0's)

Unchecked and weak points
-------------------------

* The equivalence proof holds scan_en at 0, so the scan paths are shown only by
  the shift simulation. Glitches on clocks and resets are not looked for.
* The four-state bench runs one seed and one burst with pass_count at 0, so
  the engine's passes are not run in four states.
* The scan simulation has no delays, so shift hold is covered only by the scan
  row of the hold table. Capture mode is not simulated.
* Hold buffers are found by name. A buffer that a later step renames would be
  missed.
* The scan inputs are timed in functional mode too, so the all-paths row of
  func includes them.
* Negative hold slack is printed as a note and not judged, because sign-off
  judges timing.
* Seven SRAM clock pins (clk1) are tied off and have no arrival. They are
  listed and left out of the clock figures.
* ``clock-pairs`` was not run on run 16. It judges nothing.
* The damaged copy of ``clock-report-bad`` stopped on the layout's dont_touch
  mark at first, when it was run on run 16, so that check's bad input had not
  been exercised on a layout with the crossing branches before.

* The 1.1 checks that judge the chains on a routed layout follow them through
  buffers. The floorplan check before that change stopped at the first hold
  buffer and found no chain (review finding E8).
* The comparison of tap port and ring traffic between 1.0 and 1.1 with bits
  71:68 at 0 was made once, by hand, on eight bench runs. No make target
  repeats it.
* tests/test_model.py has no hand-computed case of the NEXT step, so the
  model's step selection is checked only by the vectors' own assertions and by
  the 1.1 bench against the RTL.


Release 1.2
-----------

The checks of release 1.2, and where each was last run. Run 32 is ``make
signoff`` of commit deaa009 from a clean checkout, which runs the first six
rows itself. CI ran ``make ci`` from a fresh clone of the same commit with an
empty HOME (10 passed, 0 failed, 12 minutes). The rest ran in the working
build on commit deaa009, whose final DEF equals run 32's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - judged
     - result
   * - ``xcheck``
     - no unknown output once the resets have acted
     - run 32: PASS
   * - ``scan-shift``
     - the eight chains shift bit exact
     - run 32: PASS, 8 chains of 9_fix bit exact
   * - ``clock-report``
     - insertion, skew and crossing offset, 15 targets
     - run 32: PASS, 15 of 15 (crossing offset 0.050 ns at ss)
   * - ``hold-table``
     - hold buffers within 8%, each in a path class (with a class for
       clock gate enables)
     - run 32: PASS, 1,425 buffers, 1.35%
   * - ``check-floorplan``
     - utilization, SRAMs, keep-outs, pins, chains, layers, and the die,
       SRAM places and signal pins against the outline table
     - run 32: PASS
   * - ``power-spell``
     - the idle stretch at most 25% of the baseline's 17.541 mW at tt
     - run 32: PASS, 3.036 mW, 17.3% of the baseline
   * - ``power-spell-bad``
     - swapped activity files, a pin without activity, a cell without a
       class and a fifth of the stretch as baseline must each be refused
     - PASS on run 32's layout (working build, equal DEF)
   * - ``power-idle``, ``power-idle-bad``
     - run 14's 240 ns window after the writeback, read at tt; a damaged
       dump must be refused
     - PASS on run 32's layout: 16.22 mW, inside the gates' hold after the
       last write (baseline 17.62 mW)
   * - ``bench``
     - the twelve runs of the locked testbench, the clock gate check of
       the workload run on all 18 gates, and the capture shadow
     - PASS in CI on commit deaa009
   * - ``bench-gates``
     - the gate testbench's six runs, every run under the gate check and
       the capture shadow
     - PASS in CI on commit deaa009
   * - ``clock-gates-bad``
     - lane group 3 held open, the clk_dsp burst gate held open, the clk_sym
       burst gate opened late: each fails the workload run
     - PASS on commit deaa009 (each case fails its run)
   * - ``bench-gates-bad``
     - three burst gate and reset cases and four capture gate mutants
       that only the capture shadow sees: each fails its named run
     - PASS on commit deaa009 (7 of 7 cases fail as named)
   * - ``bench-4state``
     - the twelve runs in the four-state simulator, with the gate check
     - PASS on commit deaa009
   * - ``bench-bad``
     - the four broken copies of release 1.1
     - PASS in CI on commit deaa009
   * - ``clock-report-bad``
     - late crossing flops must be found
     - PASS on run 32's layout (working build)
   * - ``scan-shift-bad``
     - a cut chain must be found
     - PASS on run 32's layout, chain 3 with 67 wrong bits
   * - ``xcheck-bad``
     - an unknown output must be found
     - PASS on commit deaa009
   * - ``hold-table-bad``, ``hold-table-class-bad``
     - too many hold buffers, and one in no path class, must fail
     - PASS on run 32's layout
   * - ``check-floorplan-bad``
     - a turned SRAM, a capture pin on the wrong edge and a tap pin moved a
       track must be refused
     - PASS in CI on commit deaa009
   * - ``handoff``, ``handoff-check``, ``handoff-check-bad``
     - all 16 views read back, the LEF against the outline table; a
       narrow LEF, a moved pin and a cut SPEF must be found
     - PASS on run 32's layout (working build, equal DEF)
   * - ``equiv-synth``, ``equiv-ci-bad``
     - the synthesized netlist equals the RTL; a broken netlist must not
     - PASS on commit deaa009
   * - ``clock-pairs``
     - the clock branches of the 20 worst crossing pairs at ss, a report for
       diagnosis with no pass or fail
     - ran on run 32's layout (20 pairs written)

The benches were also run on copies of the RTL with the surviving mutants 1
and 24 applied (``tests/cases/mutant_1_sym_tail.patch`` and
``mutant_24_dsp_tail.patch``): ``make bench`` and ``make bench-gates`` pass
with each, the gate check and the capture shadow included, so both stay
survivors (the review, Surviving mutants of release 1.2).

* The gate check runs in ``make bench`` and ``make bench-gates``, not in
  sign-off's runs: sign-off runs the gate testbench without it, since its
  mutation check reads the RTL with the gate wrapper's instances dissolved.
* The gate testbench's readiness check after a short rst_dsp_n pulse looks at
  the fourth clk_sym edge only (review item W9).
* The capture shadow compares the two copies of the capture unit at the
  falling edges of clk_sym only, so a difference that lasts less than half a
  cycle is not seen. It reads registers by their RTL names, so it runs on the
  RTL, not on a layout netlist. The two-state simulator starts both copies at
  zero, so it cannot tell start-up values apart; unknowns after the resets are
  the four-state check's (``make xcheck``).
* The clock gate check assumes that no cap_valid beat comes between bursts;
  it would count the edges after such a beat as a gate left open, and no run
  sends one (the plan, Power between bursts).
* No test observes a clock gate's functional enable in scan test: every test
  enable is scan_mode (review item C6, not covered).
* The power breakdown counts a register as stopped when it draws under 1 nW.
  16 registers of the writeback draw 2.3 uW in all between bursts although
  their clock is gated, and are counted as running.

Release 1.3
-----------

The checks of release 1.3, and where each was last run. Run 34 is ``make
signoff`` of commit 6a2b575 from a clean checkout, which runs the first eight
rows itself. CI ran ``make ci`` from a fresh clone of the same commit with an
empty HOME (12 passed, 0 failed, 13 minutes, beside run 34), and again on
commit 180cf58, which differs from the release commit c54f335 only in the
README and the release history (12 passed, 0 failed, 11.8 minutes). The rest
ran in the working build of 6a2b575, whose final DEF equals run 34's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - judged
     - result
   * - ``xcheck``
     - no unknown output once the resets have acted
     - run 34: PASS
   * - ``scan-shift``
     - the eight chains shift bit exact
     - run 34: PASS, 8 chains of 9_fix bit exact
   * - ``scan-capture``
     - every register behind each of the 18 clock gates after one capture
       edge, each gate set to 0 and to 1 (see Scan capture)
     - run 34: PASS, 25,017 gated bits in 3 patterns, 0 wrong
   * - ``clock-report``
     - insertion, skew and crossing offset, 15 targets
     - run 34: PASS, 15 of 15 (crossing offset 0.072 ns at ss)
   * - ``hold-table``
     - hold buffers within 8%, each in a path class
     - run 34: PASS, 1,346 buffers, 1.28%
   * - ``check-floorplan``
     - utilization, SRAMs, keep-outs, pins, chains, layers, and the outline
       table
     - run 34: PASS
   * - ``spare-check``
     - clusters and kinds as planned, their places, every function cell
       within 150 um, 1% to 3% of the standard-cell area, ties, open
       outputs, no chain or clock net
     - run 34: PASS, 145 clusters, 2.79%, worst cell 142.8 um
   * - ``power-spell``
     - the idle stretch at most 25% of the baseline's 17.541 mW at tt
     - run 34: PASS, 3.003 mW, 17.1%
   * - ``ci-scan-capture``, ``ci-spares``
     - scan capture and the spare check on the detailed placement (the
       area share reported only), each with its failing copy
     - PASS in CI on commit 6a2b575
   * - ``spare-check-bad``
     - a copy without the cluster beside the clock muxes and one with a
       spare input cut must fail on exactly those
     - PASS in CI on commit 6a2b575
   * - ``scan-capture-bad``
     - u_capture_gate's test enable back on scan_mode must fail that gate
       alone
     - PASS in CI on commit 6a2b575 (detailed placement), and on run 33's
       layouts
   * - ``bench-gates``, ``bench-gates-bad``
     - the gate testbench's seven runs with the lone_beats run; twelve
       broken copies, five of them for lone beats (mutants 1 and 24 among
       them), each failing its named run
     - PASS in CI (bench-gates) and on commit 6a2b575 (bench-gates-bad)
   * - ``bench``, ``bench-bad``, ``clock-gates-bad``, ``bench-4state``
     - as in release 1.2
     - PASS in CI or on commit 6a2b575
   * - ``handoff``, ``handoff-check``, ``handoff-check-bad``
     - all 16 views read back, the spares' clock pins expected unclocked
     - PASS on run 34's layout, after the check learnt the spares' pins
   * - ``clock-report-bad``, ``scan-shift-bad``, ``hold-table-bad``,
       ``hold-table-class-bad``, ``xcheck-bad``, ``equiv-synth``,
       ``equiv-ci-bad``, ``power-idle``, ``power-idle-bad``
     - as in release 1.2
     - PASS on run 34's layout or commit; clock-report-bad after its
       expectation was widened to any register of the damaged leaf

Not run on release 1.3: ``power-spell-bad`` and ``clock-pairs``.

* The scan capture simulation has no delays and runs three patterns, chosen
  to set every gate's enable both ways. It skips 48 flops whose data comes
  from an unreset SRAM read register, cannot observe the seven SRAM gates
  except in simulation, and gives no fault coverage.
* The gate check's lone-beat bounds are judged only between a burst's last
  ack and the next window. Beats after a reset and before the first burst are
  not judged.
* The spare check measures from cell centres to cluster centres, and it
  checks no spare against the metal-only method (mcon, landing, chains).
* The spare share at the detailed placement (3.13%) is only reported.


Release 1.4
-----------

CI ran ``make ci`` in a fresh clone of commit ff2bfbd (the README naming the
release commit) with an empty HOME: 15 passed, 0 failed, in 19.4 minutes,
release 1.4's patched testbench, cause bench and function groups among them.

Release 1.4 is a metal-only change of release 1.3's layout, so its project
checks run on the changed layout in the change's own build (``make
metal-check-<name>``, the checks of the same names with the change's final
stage). Run 38 is ``make signoff`` from a clean checkout, which runs the rows
marked run 38 itself; the rest ran in the working build, whose final DEF
equals run 38's.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - judged
     - result
   * - ``metal-check-xcheck``
     - no unknown output of the patched RTL once the resets have acted
     - run 38: PASS
   * - ``metal-check-scan-shift``
     - the eight chains shift bit exact, their lengths traced in the netlist
       and equal to release 1.3's plus one for each spare flop of the list
     - run 38: PASS, chain 0 1,109 to 1,115
   * - ``metal-check-chains-bad``
     - a copy with the splice of spare_area5_flop_0 undone must fail the
       lengths
     - PASS in the working build
   * - ``metal-check-scan-capture``
     - every register behind each clock gate after one capture edge, the new
       flops behind the capture gate among them; a spare flop is let off the
       chains only while its clock is tied
     - run 38: PASS, 25,045 gated bits, 0 wrong
   * - ``metal-check-clock-report``, ``metal-check-hold-table``
     - as in release 1.3
     - run 38: PASS, 15 of 15; 1,346 buffers, 1.28%
   * - ``metal-check-floorplan``
     - the final DEF against the outline table: SRAMs, keep-outs, pins,
       layers (the utilization is left out, fill makes it meaningless, and
       the chains are the scan shift's)
     - run 38: PASS
   * - ``metal-check-spare-check``
     - the spares of the change list on their listed nets with no input on a
       tie; every other spare tied with open outputs; places and reach of the
       complete clusters left reported, not judged
     - run 38: PASS, 34 in use, 139 complete clusters, reach 279.5 um
   * - ``metal-check-spare-check-bad``
     - release 1.3's final DEF against the change list must fail the spares
       in use
     - PASS in the working build
   * - ``metal-check-power-spell``
     - the idle stretch at most 25% of the baseline's 17.541 mW at tt
     - run 38: PASS, 3.007 mW, 17.1%
   * - ``mask-table``
     - no layer at li1 and below, no marker and none of met4, via4 and met5
       changed against release 1.3's GDS
     - run 38: PASS, mcon, met1, via, met2, via2 and met3 changed
   * - ``mask-table-bad``
     - a copy of release 1.3's GDS with one cell moved a site must show base
       layers changed
     - PASS on release 1.3's GDS (nwell to hvtp changed)
   * - ``eco-equiv``, ``eco-equiv-bad``
     - the rewired netlist equal to the patched RTL before any wire is
       drawn; release 1.3's netlist different from it
     - PASS on the third list (18 s and 116 s)
   * - ``eco-bench``, ``eco-bench-cause``, ``eco-signoff-function``
     - the patched testbench's 12 runs, the cause bench's ten runs in two
       simulators with the model's table regenerated and compared, and
       sign-off's function groups on release 1.4
     - PASS in CI on commit ff2bfbd, and in run 38's sign-off
   * - ``eco-cause-mutants``
     - eight hand-written mutants of the new logic, each failing a run of
       the cause bench or the patched testbench
     - PASS, 8 of 8, in the working build
   * - ``metal-handoff``, ``metal-handoff-check``, ``handoff-check-bad``
     - release 1.4's 16 views read back, and the three damaged views found
     - PASS on run 38's layout
   * - ``metal-check-scan-shift-bad``, ``metal-check-scan-capture-bad``,
       ``metal-check-clock-report-bad``, ``metal-check-hold-table-bad``
     - the failing copies of release 1.3, on the changed layout
     - PASS in the working build (68 wrong bits on chain 3 alone;
       u_capture_gate alone; the late crossing flops; 8.82% with 5,000
       buffers in no class)

* The cause bench treats the edge on which the clk_sym side first sees
  rst_dsp_n as unknown and requires one edge to explain every sample; it does
  not test rst_dsp_n on the 1,024th beat or together with a window's start
  beat, which the interface leaves open.
* The chain lengths of the changed layout come from tracing its netlist,
  judged against release 1.3's log plus the list's spare flops, so a splice
  into the wrong chain with the right total would pass the lengths and fail
  only the bit-exact shift if it broke the order.
* The splice step measures wire that the router moved on nets that keep
  theirs by straight segments on the same track; vias and patches are not
  counted.

Release 2.0
-----------

Release 2.0 is the 112-lane grade, a new layout, so its project checks are the checks of releases
1.0 to 1.3 on the grade's own build (GRADE fast, ``build/fast``), with the grade's figures where a
check has one: the floorplan check's utilization (48.4%) and the SRAM moves of
``flow/macro_moves.txt``, and the bench figures' goals (8,700 and 83,333 cycles). ``make signoff``
runs the rows marked release run itself (run 43, 9 of 9 passed); the rest ran on run 42, whose
final DEF run 43 rebuilt bit for bit (sha256 ace97ad7...).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - judged
     - result
   * - ``xcheck``
     - no unknown output of the RTL at 112 lanes once the resets have acted
     - release run: PASS
   * - ``scan-shift``, ``scan-shift-bad``
     - the eight chains shift bit exact; a chain cut behind its second flop fails alone
     - release run: PASS, 11,538 flops in chains of 1,442 and 1,443; bad copy found (65 wrong bits)
   * - ``scan-capture``, ``scan-capture-bad``
     - every register behind each clock gate after one capture edge
     - release run: PASS, 27 gates, 32,942 gated bits, 0 wrong; the capture gate's broken copy alone failed
   * - ``clock-report``, ``clock-report-bad``
     - insertion, skew and crossing offset in both modes at ss, tt and ff
     - release run: PASS, 15 of 15; the late crossing flops of the bad copy found
   * - ``hold-table``, ``hold-table-bad``, ``hold-table-class-bad``
     - hold buffers at most 8% of the cell area, each in a path class
     - release run: PASS, 1,466 buffers, 1.18%; 8,000 bloat cells (10.74%) and the buffer whose
       only branch ends on an open output refused
   * - ``check-floorplan``, ``check-floorplan-bad``
     - utilization within 2 points of 48.4%, SRAM places, keep-outs, pins to the nanometre, chains
     - release run: PASS; the turned SRAM, capture pin and moved tap pin refused
   * - ``spare-check``, ``spare-check-bad``
     - 1 to 3% of the cell area, every cell within 150 um of a complete cluster, ties and isolation
     - release run: PASS, 152 clusters, 2.37%; the missing cluster and the open input refused
   * - ``power-spell``, ``power-spell-bad``
     - the idle stretch at most 25% of the baseline's 17.541 mW at tt
     - release run: PASS, 2.929 mW, 16.7%; each damaged input refused
   * - ``power-burst``
     - mean power and energy of the eight-pass burst at tt (a figure, not judged)
     - 97.33 mW over 928.9 us, 90.4 uJ (release 1.4's layout: 89.35 mW over 1,736.0 us, 155.1 uJ)
   * - ``power-idle``, ``power-idle-bad``
     - the first idle dump after a burst at tt; a dump without every net refused
     - 20.50 mW (9.48 mW of it the clock trees); the cut dump refused
   * - ``equiv-synth``, ``equiv-ci``, ``equiv-ci-bad``
     - the synthesized and stitched netlists equal to the RTL at 112 lanes; two swapped bits found
     - PASS (16 s each); the bad copy not equivalent
   * - ``handoff``, ``handoff-check``, ``handoff-check-bad``
     - 18 views read back, the hold and spare tables among them, and five damaged views found
     - PASS on run 42's layout
   * - ``bench-figures``, ``bench-figures-bad``
     - the workload run's 8,499 and 70,077 cycles against 8,700 and 83,333; a log with 8,701 refused
     - PASS, in CI
   * - ``bench-meet``, ``bench-meet-bad``
     - the three meetings swept edge by edge at both lane counts; a copy that ignores a start beat on
       the reset edge fails
     - PASS, in CI
   * - ``tap-port-check-bad``
     - a copy whose update reads the word it writes trips the port check of every bench build
     - PASS, in CI
   * - ``cause-mutants``
     - eight hand-written mutants of the loss cause logic, on the tree's RTL
     - PASS, 8 of 8, in CI
   * - ``clock-gates-bad``, ``bench-gates-bad``
     - the clock gate check and the gate testbench on their broken copies
     - PASS on run 42's RTL

CI ran ``make ci`` in a fresh clone of commit f3b0afa with an empty HOME in 20.1 minutes: 16 passed
and 2 failed, the bench step on the tap port check's summary line (mended in the next commit) and the
function groups on sign-off's mutants (25 of 30, the run 42 figure, since put on the pending list). A
run on d8ff3b6 lost its last three steps to a full disk. On commit b3c4fc5, which follows the release
commit 6aaf6e1 with documents only, ``make ci`` in a fresh clone with an empty HOME passed all 19 steps
in 16.7 minutes.

Release 2.1
-----------

Release 2.1 is a new layout of the same grade by the same flow, so its project checks are release
2.0's. ``make signoff`` runs the rows marked release run itself (run 44, 9 of 9 passed). The rest
ran in the working build, whose final DEF run 44 rebuilt bit for bit (sha256 d87b2e10...).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - judged
     - result
   * - ``xcheck``
     - no unknown output of the RTL at 112 lanes once the resets have acted
     - release run: PASS
   * - ``scan-shift``, ``scan-shift-bad``
     - the eight chains shift bit exact; a chain cut behind its second flop fails alone
     - release run: PASS, 11,539 flops; bad copy found (65 wrong bits)
   * - ``scan-capture``
     - every register behind each clock gate after one capture edge
     - release run: PASS, 27 gates, 32,949 gated bits, 0 wrong
   * - ``clock-report``, ``clock-report-bad``
     - insertion, skew and crossing offset in both modes at ss, tt and ff
     - release run: PASS, 15 of 15; the late crossing flops of the bad copy found
   * - ``hold-table``, ``hold-table-bad``, ``hold-table-class-bad``
     - hold buffers at most 8% of the cell area, each in a path class
     - release run: PASS, 1,339 buffers, 0.97%; the bloat cells (10.14%) and the buffer whose only
       branch ends on an open output refused
   * - ``check-floorplan``, ``check-floorplan-bad``
     - utilization within 2 points of 48.4%, SRAM places, keep-outs, pins to the nanometre, chains
     - release run: PASS; the turned SRAM, capture pin and moved tap pin refused
   * - ``spare-check``, ``spare-check-bad``
     - 1 to 3% of the cell area, every cell within 150 um of a complete cluster, ties and isolation
     - release run: PASS, 155 clusters, 2.30%; the missing cluster and the open input refused
   * - ``power-spell``, ``power-spell-bad``
     - the idle stretch at most 25% of the baseline's 17.541 mW at tt
     - release run: PASS, 3.115 mW, 17.8%; each damaged input refused
   * - ``power-burst``
     - mean power and energy of the eight-pass burst at tt (a figure, not judged)
     - 99.17 mW over 928.9 us, 92.1 uJ
   * - ``power-idle``, ``power-idle-bad``
     - the first idle dump after a burst at tt; a dump without every net refused
     - 20.28 mW (9.26 mW of it the clock trees); the cut dump refused
   * - ``equiv-synth``
     - the synthesized netlist equal to the RTL at 112 lanes
     - PASS (22 s)
   * - ``handoff``, ``handoff-check``, ``handoff-check-bad``
     - 18 views read back, and five damaged views found
     - PASS; the narrow LEF, moved pin, cut SPEF, bloated hold table and empty spare table found
   * - ``bench-meet``, ``bench-meet-bad``
     - the three meetings, the power-up run from all ones and eight random states, the short
       rst_dsp_n and rst_sym_n pulses, at both lane counts; the copies that undo either reset mend,
       and the one that ignores a start beat on the reset edge, fail their runs
     - PASS at 112 and 56 lanes (bench-meet-bad 325 s at 112 lanes); in CI from release 2.1 on

The meetings runs were also made on a copy of the RTL before the mends: ``power_up`` failed from all
ones and from seeds 1, 4 and 7 (seeds 2, 3, 5, 6 and 8 start in states without the fault), and
``dsp_pulse`` failed 64 of its 72 trials with the start beat on E2. The eight that passed there have
E0 16 ns into the alignment period and a 7 ns pulse, which already hid the reset from two edges.
``sym_pulse`` passed on both. The ``dsp_pulse`` run requires a start beat on E1 and on E2 after the
pulse to open a window that is then lost, which the interface's Resets paragraph allows ("can open")
and the mended RTL does. The power-up run gives every reset net an edge by asserting the resets with
scan_mode at 1, because a simulator may reset a flop only on an edge of its reset net. In Verilator
the mended RTL also passes without that step, so the step was not shown to be needed there.
