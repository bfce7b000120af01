Project checks
==============

Sign-off judges the final layout with its own checks. Next to it we run a few
short checks of our own, on what sign-off does not measure: the equivalence of
the CI netlist, unknown outputs after reset, the scan chains in shift, the
clock trees at the crossings and the hold buffers. Each target prints one PASS
or FAIL line with its figures and stops make on a FAIL. A missing input, a
crash, a time-out or a line that the judging script can't read is a FAIL as
well. Each check also has a ``-bad`` target that runs it on a broken input and
passes only when the check fails in the expected way. The tool commands are in
the make includes under ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - judged
     - result
   * - ``equiv-ci``
     - stitched netlist of 3_global
     - equal to the RTL, with scan_en at 0
     - PASS
   * - ``equiv-synth``
     - synthesized netlist
     - equal to the RTL
     - PASS
   * - ``xcheck``
     - RTL in four states
     - no unknown output once the resets have acted
     - PASS
   * - ``scan-shift``
     - latest stitched netlist (7_route)
     - every chain shifts bit exact after its length
     - PASS
   * - ``clock-report``
     - latest database from the tree on (7_route), SPEF per corner
     - insertion, skew and crossing offset
     - FAIL, 13 of 15 targets met
   * - ``hold-table``
     - the same database
     - hold-buffer area at most 8% of standard-cell area
     - PASS

The layout figures below come from the routed stage of the shared build. Its
netlist was synthesized before the latest change to the engine RTL, so the
clock and hold figures must be taken again on the next route. The equivalence
figures come from a private build of the current RTL up to global placement.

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
checker dropped are exactly the netlist's cells without pins (43,210 taps).

The current RTL was proven equal to both netlists. ``equiv-ci-bad`` swaps the
drivers of tap_addr[0] and tap_addr[1] in the stitched netlist
(``tests/cases/equiv_swap_outputs.py``), and the checker reported a difference
at tap_addr[0] with exit 1.

The shared build showed one more way to fail. There the netlist had been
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
latches add no cycle.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - bits checked
     - wrong
   * - 0 and 4
     - 1,085
     - 130
     - 0
   * - 1 to 3 and 5 to 7
     - 1,086
     - 129
     - 0

``scan-shift-bad`` ties the scan input of the third flop of chain 3 low
(``tests/cases/scan_cut_chain.py``, which follows the chain through buffers and
latches). Chain 3 then had 63 of 129 bits wrong and the other chains none.

Clock trees
-----------

``clock-report`` reads each mode and corner in a session of its own, with that
corner's SPEF where routing wrote one. Arrivals are late arrivals at the clock
pins of the edge-triggered registers and SRAMs, taken from the clock port with
the variation derates off. Skew is the spread of arrivals over a whole domain.
The crossing offset is the capture minus the launch arrival of every register
pair between clk_sym and clk_dsp. The one scan link between the trees, a lockup
latch into a scan input, is left out of it.

.. list-table::
   :header-rows: 1

   * - clock (ss)
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - clk_sym
     - 465
     - 2.995
     - 3.038
     - 3.061
     - 0.066
   * - clk_dsp
     - 8,251 and 7 SRAMs
     - 3.040
     - 3.288
     - 3.491
     - 0.451
   * - clk_ring
     - 185
     - 3.027
     - 3.195
     - 3.213
     - 0.186
   * - scan_clk (shift)
     - 8,901 and 7 SRAMs
     - 3.005
     - 3.244
     - 3.458
     - 0.453

Skew stays under 0.6 ns in every domain at every corner (0.453 ns at most).
Two targets are missed at ss:

* clk_sym insertion starts at 2.995 ns, 5 ps under the 3.0 to 3.5 ns window.
* The crossing offset reaches -0.236 ns against 0.1 ns, at the reset-state
  synchronizer from ``u_reset_sync_dsp.stage[1]`` to
  ``u_sync_dsp_reset_sym.first_stage``. The 139 handoff pairs alone reach
  +0.200 ns (``u_handoff_command.held_word[22]`` to ``dst_word[22]``). At tt
  and ff the offset is -0.125 and -0.071 ns.

The figures agree with the flow's own clock report on the same stage to 1 ps.
``clock-report-bad`` swaps the leaf clock buffer of
``u_handoff_command.dst_word[5]`` for a delay cell
(``tests/cases/clock_late_crossing.tcl``). The check then reported a crossing
offset of +1.228 ns into that leaf and a clk_dsp skew of 1.243 ns.

Hold buffers
------------

``hold-table`` counts the cells that timing repair named hold<number> and
compares their area with the standard-cell area without taps, fill and decap.
It also gives the worst hold slack of each path class in every mode and corner,
with the derates of each mode's SDC, and writes both tables to
``build/checks/hold_table.rst``.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share
   * - 777
     - 5,537
     - 532,761
     - 1.04% (limit 8%)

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
     - 0.474
     - 0.209
     - 0.122
     - n/a
     - n/a
     - n/a
   * - crossing clk_dsp to clk_sym
     - 0.962
     - 0.433
     - 0.220
     - n/a
     - n/a
     - n/a
   * - SRAM input pins
     - 0.892
     - 0.467
     - 0.293
     - 0.892
     - 0.467
     - 0.293
   * - scan inputs
     - n/a
     - n/a
     - n/a
     - 0.513
     - 0.214
     - 0.090
   * - from input ports
     - 1.669
     - 0.904
     - 0.612
     - 5.401
     - 6.506
     - 6.975
   * - to output ports
     - 3.441
     - 1.717
     - 1.026
     - 3.751
     - 2.023
     - 1.331
   * - all paths
     - 0.474
     - 0.209
     - 0.090
     - 0.513
     - 0.195
     - 0.088

The share and the worst slack of each scene match the route stage's own timing
report. ``hold-table-bad`` adds 5,000 unconnected delay cells under hold-buffer
names (``tests/cases/hold_bloat.tcl``), and the share rose to 9.54%, which
failed.

Run times
---------

Times are wall-clock, with at most three threads.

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
