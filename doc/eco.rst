Release 1.1 ECO
===============

Release 1.1 gives the NEXT taps a step size of their own, as the ring field
next_step_shift (Interface, Ring segment). The change is made as a functional
ECO on the signed-off 1.0 layout. The 1.0 RTL, model, testbench and layout
scripts stay as they are, so ``make`` still builds the 1.0 database and
``make signoff`` still signs it off. The change itself is one patch,
eco/next_step_shift.patch, that make applies to a copy of the RTL, the model
and the testbench under build/eco1/src.

The change
----------

Ring segment (clk_ring)
  A 4-bit register next_step_shift, cleared by rst_ring_n, is loaded from
  SR[71:68] by the update command and read into SR[71:68] by the capture
  command. The configuration copy that the engine samples grows from 8 to 12
  bits, and all 12 are loaded on the same clk_ring edge, so the three fields
  always come from one readable state.

Engine (clk_dsp)
  The engine takes the copy's next_step_shift into a register next_step,
  beside step_shift and pass_total, on the edge that samples cfg_ack. During
  the update of a pair, words 32 to 55 of the pair hold the NEXT taps (taps 64
  to 111). A one-bit flag goes down the update pipeline beside each read
  (update_count[6], which is 1 exactly for those words), and one cycle before
  the rounding the register update_shift takes next_step for a NEXT word with
  next_step not 0, and step_shift otherwise. The rounding reads update_shift
  where it read step_shift before, so its shifter is fed from a register as in
  1.0.

Tap store (clk_dsp)
  Release 1.1 also mends fault W8 of 1.0 (see the review). taps_complete
  falls on the engine's done as well as on the first tap of a burst, so a
  later burst whose first tap read is answered after its window has completed
  waits for its own 448 taps.

With next_step_shift at 0, update_shift always equals step_shift, so every
tap, every port transfer and every cycle count of 1.0 is kept, except in the
case of W8, where 1.0 writes wrong taps. The ring's capture of bits 71:68 then
reads 0, as in 1.0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - clock
     - reset
   * - u_ring.next_step_shift[3:0]
     - 4 new
     - clk_ring
     - rst_ring_n
   * - u_ring.cfg_next_step[3:0]
     - 4 new
     - clk_ring
     - none (like cfg_step)
   * - u_engine.next_step[3:0]
     - 4 new
     - clk_dsp
     - rst_dsp_n
   * - u_engine.port_update_next, u_engine.update_next_wait
     - 2 new
     - clk_dsp
     - none
   * - u_engine.update_shift[3:0]
     - 4 new
     - clk_dsp
     - none
   * - u_ring.shift_register[71:68]
     - 4 changed
     - clk_ring
     - rst_ring_n
   * - u_engine.rounded_quotient, u_engine.rounded_bit
     - 36 changed
     - clk_dsp
     - none
   * - u_tap_store.taps_complete
     - 1 changed
     - clk_dsp
     - rst_dsp_n

The 41 changed registers are listed in eco/changed_registers.txt. A register
is taken as changed when its next state is a different function of the other
registers and ports. The equivalence checks at the end decide whether the list
is right: a register left out keeps its 1.0 cone and fails them.

ECO steps
---------

1. Synthesis of the patched copy, with the release's synthesis script and
   constraints, gives the 1.1 netlist (build/eco1/synth). The whole design is
   synthesized, and register names are the same as in 1.0.
2. scripts/eco_cones.py walks back from the data and enable pins of the 18
   new and 41 changed registers through the 1.1 netlist's logic to registers,
   clock gates, macros and ports. For the present change the cones hold 491
   cells. Clock and reset pins are not walked.
3. The patch stage (flow/eco_patch.tcl) starts from 1.0's final routed
   database. It cuts the data and enable pins of the changed registers, builds
   the new registers (scan twins, as the scan step would) and the cone cells
   under new names, and connects them to the registers and ports of the
   layout. An input port's cone leaf is taken behind the port's hold and input
   buffers, as the 1.0 logic is. Cells left driving nothing are swept, back
   through the old cones, with the diodes of their nets (434 cells: 401 logic
   cells, among them 46 slew and 7 hold buffers, and 33 diodes).
4. Once legal, each new register is clocked from the leaf net of the nearest
   existing register on the same clock net in synthesis, and reset the same
   way.
   Crossing branches take no new sink. New flops go into the chain of their
   own clock, after the nearest flop of the same clock net whose successor is
   on that net too, so no lockup latch is needed. The 8 ring flops join chain
   0 (1,114 flops) and the 10 engine flops chain 7 (1,116). The stage
   traces every chain and writes the lengths in the stitch log's format for
   the scan shift simulation.
5. Before step 4, new cells start at the middle of the placed cells they
   connect to. Fill comes out, every other cell is locked, and only the new
   cells are legalized. Fill cells are named by row and site, so when the
   route stage fills the gaps again only the fill where cells changed differs
   from 1.0's. Cells of 1.0 stay locked through the later stages, so no
   legalization moves one.
6. The route stage (flow/eco_route.tcl) routes the nets of new cells and the
   nets that lost a pin, repairs antennas on them, extracts every corner, and
   repairs slew, setup and hold in both modes where the new paths need it.
   The release's cells are marked don't-touch during repair, so repair sizes
   only the patch's cells and adds buffers, and no cell of 1.0 moves or
   changes size. Repair buffers are routed the same way, in up to five
   rounds, because the estimate of a repair's own wires runs short. Fill goes
   back into the gaps, and the final extraction gives the reports.
7. Sign-off's antenna check runs on the routed stage. The router reads
   side-area ratios far below sign-off's, and a long wire into a small gate
   breaks the rule with any number of diodes, so the fix stage
   (flow/eco_fix.tcl) puts a buffer with a large input in front of each gate
   in that report, as the 1.0 ECO does. It repairs slew (with a 2% margin),
   setup and hold of the patch's nets in rounds, routes what changed each
   time, fills and extracts.

Timing
------

The new registers add no path that 1.0 lacks in kind. The ring field and the
configuration copy are clk_ring registers, and the copy reaches the engine as
a held word qualified by the synchronized acknowledge, like cfg_step (the
sign-off crossing list names cfg_next_step beside it). The step select is one
4-bit 2:1 mux and a compare with 0 between registers of clk_dsp, and the
shifter keeps its 1.0 depth behind update_shift, so we expect no new critical
path. Hold at ff on the
new flops is repaired like any other path, with the release's 0.1 ns margin.

Frozen checks and targets
-------------------------

The ECO's sign-off configuration (signoff/murter_rft_eco1.toml) includes the
same locked limits and compares the final layout with 1.0's final DEF. It
keeps ports, pins, pin order, outline, placement and clock tree. The
exceptions are the 401 swept logic cells and the 18 new flops as clock tree
sinks. The frozen check does not count fill cells or antenna diodes, so
neither is listed. scripts/eco_frozen.py writes the exceptions from the patch
stage's change list into signoff/murter_rft_eco1.frozen.toml, and
``make eco-frozen-check`` fails when the committed file differs from what the
build gives. Before the first run the ECO's own goals were set from this
plan, whose counts were those of the first 1.1 netlist (509 cone cells, before
W8 was mended):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - from
   * - cells_added
     - at most 800
     - 527 patch cells, and room for repair buffers and diodes
   * - cells_moved
     - 0
     - every existing cell is locked while new cells are legalized
   * - nets_rerouted
     - at most 1,600
     - 509 cone nets, 18 register outputs, 498 nets that lost a pin, and room
       for clock leaves, scan nets and repair

Verification
------------

The patch carries the model's change and testbench runs of its own (distinct
echo and NEXT steps against the model, next_step_shift 0 against the 1.0
results on the existing workload, an update inside a burst's start interval,
rst_ring_n alone in mid-burst with a non-zero NEXT step, and read-back of the
field after update and after each reset). Sign-off of the ECO configuration
runs them with mutants and coverage on the 1.1 RTL. The equivalence checks
compare the ECO's final netlist with the 1.1 synthesized netlist and with the
1.1 RTL.

Results
-------

Run 19 (``make eco-signoff`` from a clean checkout) measured:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - run 19
   * - cells_added
     - at most 800
     - 788
   * - cells_removed, cells_resized
     -
     - 401, 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 1,600
     - 1,708 (missed)

The cells added are 18 registers, 491 cone cells and the repair's 279
buffers (231 for slew, 3 for long wires and 45 for hold). The goal on
nets routed again is missed: the patch's own nets and those that lost a pin
come to about 1,090, and five rounds of repair on extracted wires, with their
routes and the router's rip-up of neighbours, add the rest. It stands in
``signoff/pending``.

