Design review
=============

The plan was reviewed against the requirements alone before any design work,
and a second set of cases came later from a reading of the plan and the
requirements. Each finding below is a failing case that was worked through the
plan, the fix that the plan or the design now carries, and the test or run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Four error SRAMs in one south row take 2,732 of the 2,810 um core
       width, which leaves about 20 um between macros. Port 0 also has control
       pins on the macro's left edge, so every macro needs a side channel.
     - Two SRAMs in the south row around a 60 um clock channel, three in the
       north row and an upright SRAM in each south corner. Pin edges get
       60 um channels, tie-off edges 20 um.
     - The floorplan check in CI (channel widths, orientation, pin sides),
       and global and detailed routing of runs 02 to 11, which ended with no
       overflow and no violation.
   * - R2
     - serious
     - A flop to mux4 to flop crossing between clk_sym and clk_dsp uses 3.2
       to 3.6 ns of the 4 ns window once OCV on two unshared trees and a
       0.5 ns offset between trees are counted, and misses hold at ff by
       0.16 ns.
     - Every crossing is flop to flop with a held word and a toggle. The
       crossing registers sit together in one region at the core centre and
       are clocked from two mirrored branches of their own, with arrivals
       matched to 0.1 ns, and hold buffers are allowed on the crossing paths.
     - RTL structure of rft_handoff, sign-off slack and ``make clock-report``
       on run 15: worst pair 0.027 ns at ss, crossing hold slack 0.165 ns at
       ff. Run 11 had missed the offset with 0.146 ns (run 13).
   * - R3
     - serious
     - With a canceller that registers its answer, completing a transfer when
       tap_req and tap_ack are both high returns tap k-1 for a read of tap k.
     - Four-phase handshake, with read data valid while tap_ack is high.
     - Testbench runs with a canceller that answers after one cycle and one
       that answers after random delays.
   * - R4
     - serious
     - rst_dsp_n falls in mid-writeback. The tap store clears asynchronously
       as clk_sym samples it, and one or two taps of zero or garbage reach a
       live canceller.
     - Crossing launch registers have no asynchronous reset and are cleared
       on an edge. The capture and tap ports are held idle while either
       domain is in reset.
     - Testbench runs with each reset alone in mid-window, mid-tap-read,
       mid-pass and mid-writeback.
   * - R5
     - serious
     - After an even number of ring updates a pulse on rst_dsp_n leaves
       clk_dsp at its default configuration while the ring reads back the
       programmed one, and an update in mid-burst changes the step between
       pairs.
     - clk_dsp takes step size and pass count at the start of each burst and
       holds them.
     - Testbench ring runs after even and odd numbers of updates and during a
       burst.
   * - R6
     - serious
     - scan_en held by case analysis in both modes leaves the scan_en tree
       untimed, and sign-off rejects an enable that keeps one value in every
       mode.
     - In shift, scan_en is free with an input delay against scan_clk.
     - The shift-mode SDC and sign-off timing in shift at all three corners
       in run 11.
   * - R7
     - serious
     - In shift, scan_clk reaches the ring registers 1.5 to 2 ns before the
       clk_sym and clk_dsp registers, because only those trees had a root
       delay line. Ring to clk_dsp shift paths then miss hold.
     - All three trees get a root delay line.
     - Sign-off timing in shift in run 11, the scan_clk skew of 0.350 ns over
       all three trees (``make clock-report``) and the scan shift simulation
       through all eight chains (``make scan-shift``).
   * - R8
     - medium
     - The derived SRAM views kept the 0.04 ns transition limit that no cell
       meets, and scaling a negative hold by 1.35 made the ss view looser than
       the typical one.
     - Derived views scale delays, keep every constraint at least as tight as
       typical and drop the 0.04 ns limit, which the SDC replaces.
     - The view script's comparison against the typical view.
   * - R9
     - medium
     - clk_dsp is a divide-by-3 whose high phase can be 8 ns, so the SRAM read
       that starts at the falling edge has about 2.4 ns to its register.
     - The SDC gives clk_dsp an 8 ns high phase, and read data is registered
       next to the macro.
     - Sign-off setup slack at ss in run 11, SRAM read paths included.
   * - R10
     - medium
     - A 24-bit accumulator built as a ripple of full adders takes about 19 ns
       at ss against a 12 ns loop.
     - A fast adder on registered operands, checked at the first synthesis.
     - First synthesis (the loop met with 2.0 ns to spare at the floorplan)
       and sign-off setup slack at ss in run 11.
   * - R11
     - low
     - Holding d in the lanes makes the update re-read w, so each pair uses
       224 cycles of the single tap SRAM port and a pass comes close to
       17,400 cycles.
     - The pass budget counts the re-read, and the tap load overlaps the
       history fill.
     - FIGURE pass_cycles and update_cycles of the workload run.
   * - R12
     - low
     - The ports table and the floorplan put the scan pins on different
       edges.
     - Scan and reset pins stand on the south edge beside the clocks.
     - The pin-side part of the floorplan check in CI.

Second review
-------------

These cases came from a later reading of the plan and the requirements. Each
held for the plan as it stood. The specification and the first RTL already
carried the fixes below, and the runs named in the last column show them.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A window stops after 1,000 beats and the next cap_start comes 20 ms
       later. The crossing word carries only data, so the first 24 beats of
       the new window complete the old one, the engine replays SRAMs that are
       being overwritten, and wrong taps are written back. A one-cycle gap in
       cap_valid also passes unnoticed.
     - The start mark crosses with each beat, and the window writer restarts
       on it. A gap, an early cap_start or a cap_start while busy loses the
       window, and a lost window never updates taps.
     - Bench run collisions: a gap, an early start, windows while busy,
       windows cut at six phases of the tap reads, and a window that stops
       after 1,000 beats.
   * - S2
     - serious
     - rst_dsp_n falls during a write. The tap port flops clear
       asynchronously, bit by bit, while the canceller still samples them, so
       it can write a partly cleared address or value.
     - Port flops change only on clk_sym edges, from resets synchronized on
       assertion. tap_req falls first, and the address, data and direction
       are cleared at a later edge.
     - Bench runs reset_sym and reset_dsp: each reset in mid-read and
       mid-writeback, with the fields checked on the edge that withdraws the
       request.
   * - S3
     - serious
     - After an odd number of words, a reset of one domain clears one side's
       toggle but not the other's, so the receiver takes the last old word as
       new (a stray tap write, or a window stored one beat late).
     - While either domain is in reset, each receiver loads its toggle copy
       from the incoming toggle and takes no word. A live bit from the sender
       closes the race between a sender reset and the receiver learning of
       it.
     - Bench runs reset_sym and reset_dsp after an odd number of beats (333)
       and of tap reads (301), followed by a window that must complete
       correctly.
   * - S4
     - medium
     - The ring master updates the step size while the ring holds its
       registers for the configuration handshake. The update is dropped, and
       every later burst uses the old value.
     - The ring copies both values into a separate register when the request
       arrives and holds only the copy. Updates always write the readable
       registers.
     - Bench run ring: updates 0 to 7 clk_ring cycles after a window start,
       each of which must apply to that burst or the next.

Found during the work
---------------------

These came up while the RTL and the testbench were written, and are kept here
with the review's cases.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - medium
     - rst_ring_n cleared ring_out_ctrl asynchronously. Going from update (11)
       to idle, the next segment could sample 01 or 10 and run a capture or
       shift that nobody sent.
     - The outgoing command and bit change only on clk_ring edges, idle from
       the third edge after the reset falls.
     - Bench run reset_ring, which fails on any output change away from an
       edge, and the four-state check.
   * - W2
     - medium
     - After a gap, the writeback saw the registered loss one cycle late and
       could raise one more read.
     - The writeback takes capture's loss decision in the cycle it is made.
     - Bench run collisions (a window cut after 602 beats).
   * - W3
     - low
     - A tap_ack that rises in the cycle before a request is sampled only on
       the edge that raises tap_req.
     - The specification says that such an acknowledge belongs to no
       transfer, and the block waits for it to fall and rise again.
     - Bench handshake runs, which race the acknowledge against the request
       45 times each.
   * - W4
     - low
     - The specification allows readiness anywhere from 4 to 20 clk_sym
       cycles after a reset, so a change of the settle count inside that
       window is invisible at the ports.
     - None: the window is the specification's, and the design is ready after
       11 to 12 cycles.
     - Not covered by any test, by construction.
   * - W5
     - medium
     - The beat handoff spread its 89 crossing pairs over the die, and their
       clk_dsp ends sat on early leaves of the clk_dsp tree, 0.146 ns before
       their clk_sym ends at ss (run 11). The ECO's clock rounds stopped after
       a count without reaching the pairs.
     - Crossing registers in one region, clocked from mirrored branches, and
       clock rounds that end when a round changes nothing (runs 13 and 15).
     - ``make clock-report``, crossing offset at most 0.1 ns at ss.
   * - W6
     - low
     - The clock gate check of the workload run watched the 15 gates by
       hierarchical name, which the sign-off command's bench rules forbid, so
       sign-off's own bench runs left it out.
     - Since release 1.2 the check is bound into every instance of the gate
       wrapper, so a new gate is watched without a name. It runs in ``make
       bench`` and ``make bench-gates`` (both in CI) and in ``make
       bench-4state``. Sign-off runs the gate testbench as a second bench
       for coverage and mutants, but without the check, since the mutation
       check reads the RTL with the wrapper's instances dissolved. Sign-off's
       own runs therefore see the gates only at the ports.
     - ``make clock-gates-bad`` and ``make bench-gates-bad`` (gates held open
       or opened late).
   * - W7
     - low
     - The block's timing models cover func mode only. scan_clk, scan_en and
       scan_mode have no arcs, and the resets only their 3 ns setup arc.
     - Shift mode must be timed flat at the top, with the netlist and SPEF.
     - Written in the hand-off document. Not covered by a test.
   * - W8
     - serious
     - A burst whose first tap read is answered only after its window has
       completed (about 1,030 clk_sym cycles after the start in the bench's
       timing). taps_complete is still set from the previous burst, so the
       passes start on that burst's taps while the reads go on, and copy
       writes displace engine reads. With pass_count 0 the engine reports
       done before the writeback waits for it, and the block stays busy until
       a reset. With passes the writeback goes ahead with wrong values.
     - None in release 1.0, which keeps the fault (see the README's release
       notes). Release 1.1 clears taps_complete on the engine's done, so the
       passes of the next burst wait for its last tap read.
     - Release 1.1's handshake run ends with two bursts whose first read is
       answered 1,500 clk_sym cycles late, one with a pass and one with
       none. Both pass on 1.1, and the run fails on 1.1's RTL without the
       fix (wrong values from the second write on, ``make bench-bad``).
       Release 1.0's bench has no such run.
   * - W9
     - medium
     - Found by the gate testbench of release 1.2. A rst_dsp_n pulse shorter
       than about 30 ns ends before the clk_sym side sees it through the
       reset copy and its synchronizer, so a cap_start sampled on the first
       clk_sym edge after the release (and on the second, for pulses under
       about 10 ns) opens a window, which is then counted lost, where the
       specification asked 4 cycles of not ready. Pulses of 40 ns and more
       were seen correct. The clock gating does not cause it (a beat opens the
       clk_sym gate by itself), and releases 1.0 and 1.1 have the same
       synchronizers, but they were not simulated with such pulses.
     - No change to the design, which keeps release 1.1's function. The
       specification now asks each reset to be held low for four cycles of
       its own clock, and says what a shorter rst_dsp_n pulse does.
     - ``make bench-gates`` (short_resets: 3 ns and 9 ns pulses at each
       phase, then a cap_start on the fourth edge after the release, ignored,
       and a burst checked from its first beat).

Surviving mutants of release 1.0
--------------------------------

Sign-off draws 30 mutants over the whole RTL and 20 more in control logic,
and four of them survive every bench run of release 1.0. Each was worked
through the Murter-RFT interface and the RTL. None of the four can reach a
port or a ring field under any input sequence that the specification allows,
so no bench run was added for them. Each verdict in the table is a written
argument that the mutant is unobservable, worked by hand through the RTL; it
is not a proof, and no tool has checked it. The patch of each mutant is kept in tests/cases (for example
``mutant_7_read_pending.patch``), and every bench run passes on a copy of the
RTL with it applied.

The equivalence checker can't carry these proofs. Mutants 0 and 95 change
what the memories hold, which a comparison at the macro pins reports as a
difference. Mutant 7 holds only through the burst order across both clock
domains, which a check of the tap store and engine with free inputs lacks.
For mutant 104 on rft_engine alone, a comparison from reset with free
registers gave no answer within 1,200 s, and the same job gave none for the
unpatched engine against its own netlist either.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M0
     - low
     - Mutant 0, rft_window_writer line 100 (u_window_writer.half_mask): bit 1
       of the even-half constant inverted, so an even beat is written with
       all four byte enables and also fills bytes 2 and 3 of its word with
       its own two symbols.
     - None. Written argument, not a proof, that it is unobservable:
       half_mask only drives the byte enables of
       the six window memories. window_complete rises only on the write of
       beat 1,023 after beats 0 to 1,022 of the same window, in order, so
       the odd beat of every word rewrites bytes 2 and 3 exactly as release
       1.0 does. The engine reads the memories only in STREAM, which starts
       from window_complete, and capture sends no beat while the burst is
       busy (a reset that ends a burst clears the engine before capture is
       ready again). Every word the engine reads is therefore the same in
       both designs, and the partial words of a lost window are rewritten
       by the next complete one before they are read.
     - ``mutant_0_half_mask.patch`` and the argument. The bench runs pass
       with it.
   * - M7
     - low
     - Mutant 7, rft_sram_512x32 line 53 (u_tap_sram.read_pending): ``~write``
       stuck at 1, so the tap memory's read word also loads dout0 in the
       cycle after a write, where the kit's model drives x.
     - None. Written argument, not a proof, that it is unobservable:
       The macro pins are unchanged, so only
       rdata differs, and it loads the same dout0 after every read in both
       designs. Every user takes the word two cycles after a read that it
       issued itself: rd_value on read_wait[1], and the engine's tap_word on
       load_even_wait[2], load_odd_wait[1] (through group_load) and
       update_wait[2]. rdata was last loaded at the end of the cycle after
       that read in both designs, so the users see the same word. This needs
       every engine access to reach the memory, which holds because only the
       tap store's copy writes outrank the engine, and they end before the
       passes start. W8 breaks that order, and release 1.0 then fails
       without the mutant.
     - ``mutant_7_read_pending.patch`` and the argument. The bench runs pass
       with it.
   * - M95
     - low
     - Mutant 95, rft_engine line 552 of release 1.0, line 559 since the fold of release 1.1 (u_engine.update_wait): ``clear`` stuck
       at 0, so a clear lets the update pipeline drain instead of emptying
       it. One or two update words already computed can then be written to
       the current taps (addresses below 224) after a short clear.
     - None. Written argument, not a proof, that it is unobservable:
       While the engine runs, clear can only come
       from rst_sym_n, because a lost window abandons its burst before the
       passes and rst_dsp_n resets the engine directly. That burst is
       abandoned, so no writeback reads the tap memory. The next burst
       writes all 224 current words through the copy writes before
       taps_complete rises, and nothing reads them earlier. The extra
       group_shift pulses move lane gradients that the next pair's load
       clears.
     - ``mutant_95_update_wait.patch`` and the argument. The bench runs pass
       with it.
   * - M104
     - low
     - Mutant 104, rft_engine line 288 of release 1.0, line 292 since the fold of release 1.1 (u_engine.pass_index): bit 0 inverted
       in the hold arm of the start in IDLE, so pass_index[0] toggles on
       every clk_dsp cycle that the sequencer waits in IDLE.
     - None. Written argument, not a proof, that it is unobservable:
       pass_index is read only in UPDATE, to count
       the passes after pair 3. The sequencer leaves IDLE only for STREAM,
       on the edge that loads pass_index with 0, and clear or a reset only
       returns it to IDLE. From that edge on both designs hold the same
       pass_index through STREAM, DRAIN and UPDATE, so every read sees the
       same value.
     - ``mutant_104_pass_index.patch`` and the argument. The bench runs pass
       with it.

Surviving mutants of release 1.2
--------------------------------

Sign-off's draw on the RTL after the review left seven survivors (runs 23
and 24). Mutants 0, 7 and 95 are release 1.0's, and 105 is release 1.0's 104
under a new number (above). Three fell on the burst enables. On the release
RTL, with the capture gate, the same draw leaves six (run 26): mutant 102
now hangs the reset_dsp run, and mutant 24 sits at line 238. The signed-off
RTL (run 32: the capture gate's close count of 2 and its edges after a beat in
the passes) leaves the same six, 0, 1, 7, 24, 95 and 105, and both benches,
with the capture shadow, still pass with mutants 1 and 24 applied. Each changes only when a burst gate
opens or closes, which no port or ring field shows, and sign-off's runs see
the gates only at the ports. The patch of each is kept in tests/cases, and
every run of ``make bench`` and ``make bench-gates`` was run on a copy of the
RTL with it applied.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - mutant
     - verdict
     - covered by
   * - M1
     - low
     - Mutant 1, murter_rft line 181 (sym_tail): bit 3 inverted on the count
       down, so the clk_sym hold lasts 8 edges after the last cause in place
       of 16.
     - None. Written argument, not a proof, that it is unobservable: the
       hold is a margin. Every register behind the clk_sym gate that still
       has work sets one of the causes (the capture unit's work left, the
       writeback's busy, tap_req, tap_ack, the reset views), so when all are
       low for 8 edges no gated register would change on a further edge.
     - ``mutant_1_sym_tail.patch``. Since release 1.3 the gate testbench's
       lone_beats run fails it (``make bench-gates-bad``), because the gate
       check holds the clk_sym burst gate to its 16-edge hold after a lone
       beat. Sign-off's draw still counts it, since its runs bind no gate
       check.
   * - M24
     - low
     - Mutant 24, murter_rft line 221, line 238 on the release RTL
       (dsp_tail): bit 0 of the next hold
       count stuck at 0, so the clk_dsp hold lasts 8 edges in place of 16.
     - None. Written argument, not a proof, as for M1: the causes of the
       clk_dsp hold (dsp_burst_on, the configuration handshake, the reset
       views) cover every clk_dsp register with work left.
     - ``mutant_24_dsp_tail.patch``. Since release 1.3 the lone_beats run
       fails it as it fails M1 (``make bench-gates-bad``). Sign-off's draw
       still counts it.
   * - M102
     - low
     - Mutant 102, rft_capture line 226 (active): the work-left term inverted
       but for the live flag, so between windows the capture unit reports
       work and holds the clk_sym burst gate, and through dsp_burst_on the
       clk_dsp one, open.
     - None in the design: the gates stay open, and nothing else changes.
       Sign-off's runs carry no gate check, so they could not fail it.
       With the capture gate, whose enable reads the same term, the mutant
       also changes the capture unit's own edges, and sign-off's reset_dsp
       run hangs on it (run 26).
     - ``mutant_102_capture_active.patch``. The gate check fails the
       workload run of ``make bench`` on both burst gates, and every run of
       ``make bench-gates``.

Review of release 1.1
---------------------

Release 1.1 was built as an ECO on release 1.0's layout, and its release
commit is 38605f3. The ECO's make targets, scripts and sign-off configuration
named in this section are those of that commit. They built on 1.0's sources,
so they left this checkout when the change was folded into the RTL, model and
testbench. The testbench runs that cover E1 and E5, and the broken copies of
``make bench-bad``, are part of the main testbench and its checks.

The next_step_shift change and its ECO plan were reviewed before the last
ECO run by working cases through the patched RTL, the ECO scripts and the
sign-off configuration. The field mapping (update_count[6] marks words 32 to
55, which hold taps 64 to 111), the alignment of the step select with the
rounding stage, the configuration taken across the start interval, the
stale-answer path, the 12-bit crossing of the configuration copy, rst_ring_n
alone in mid-pass, and port traffic with bits 71:68 kept at 0 (byte for byte
equal to 1.0 on eight bench runs) showed no fault. The findings, and those
of the first ECO sign-off run (run 18), are:

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The ECO configuration ran the 1.0 testbench on the 1.1 RTL. The ring
       run (seed 2) shifts random bits into SR[71:64] before an update, and
       1.1 takes bits 71:68 as a NEXT step, so the check that bits 71:66
       read 0 fails. No run had a non-zero NEXT step in a burst.
     - The patch carries testbench runs of its own. The status check reads
       bits 67:66 as 0 and bits 71:68 as the expected field.
     - Runs next_step, next_step_ring and next_step_reset, and the ring run,
       in the ECO's sign-off bench.
   * - E2
     - high
     - The frozen check failed on the first ECO layout: 395 swept cells
       (placement) and 18 new flops (clock tree), with no exception listed.
       Fill and diodes are not counted, so listing them would fail too.
     - scripts/eco_frozen.py writes the 413 exceptions from the patch
       stage's change list, and a make check holds the committed table to
       the build's list.
     - ``make eco-frozen-check`` and sign-off's frozen check.
   * - E3
     - medium
     - The rounding path became the worst clk_dsp path, 0.177 ns at ss on
       the flow's extraction, against 0.711 ns in 1.0, because update_shift
       was placed beside its only placed neighbour and its select tree
       250 um away.
     - Repair runs in up to five rounds on extracted wires, and the fix stage
       repairs setup too. Moving the cone cells to the middle of their
       connections was tried and dropped, because the rounding muxes then
       gathered into a spot that the router could not wire.
     - The ECO's sign-off slack (run 19).
   * - E4
     - medium
     - The scan shift check read chain lengths from the 1.0 stitch log and
       had no database in the ECO's folder, so it could not run on 1.1.
     - The patch stage traces every chain and writes the lengths in the
       stitch log's format, which the check reads.
     - ``make eco-scan-shift`` (chains of 1,114 and 1,116 flops).
   * - E5
     - low
     - A 1.0 ring master that shifts other data through bits 71:68 (1.0's
       own testbench does) sets a NEXT step on 1.1.
     - The interface says that such a master is not covered by the
       compatibility rule.
     - The ring run with random bits in 71:68.
   * - E6
     - medium
     - Run 18, the first sign-off of the ECO layout: two 1.0 hold buffers at
       the end of rerouted met3 wires broke sign-off's antenna rule (ratio
       10,535 against 2,948), and 8 pins of the patch's nets were over the
       0.5 ns slew limit after the last route.
     - A fix stage puts a buffer with a large input in front of each gate in
       sign-off's antenna report of the routed ECO, and repairs the patch's
       nets with a 10% slew margin.
     - Sign-off's antenna and electrical checks (run 19).
   * - E7
     - high
     - The project's clock report on a later ECO layout: clk_dsp insertion at
       ss reached 3.586 ns at u_engine.update_shift[1]. The new flops took the
       clock leaf nearest their first place, and legalization then moved one
       137 um away from it.
     - Clock and reset pins of the new flops are connected after
       legalization, from the leaf nearest the legal place.
     - ``make eco-clock-report`` (run 19).
   * - E8
     - medium
     - The floorplan check's chain trace stopped at the first hold buffer, so
       on any routed layout it found no chain.
     - The trace passes buffers, up to 40 deep.
     - ``make eco-check-floorplan``, and ``make eco-check-floorplan-bad``
       (a new flop's scan input cut breaks chain 7).


Review of release 1.2
---------------------

Release 1.2 adds burst gates at the roots of clk_sym and clk_dsp (plan, Power
between bursts). The plan's section on it, with the physical note's section
on the gates, was reviewed against the requirements alone, by working the
cases through it. The RTL had been drafted beside the plan and was changed
for the findings below before its layout was signed off. After the review,
the first complete sign-off of the gated layout (run 24) found the workload's
power 0.35% over the baseline's, and a third gate was added below the clk_sym
burst gate to stop the capture unit through the passes. That change was not
put to an outside reviewer. Its cases are worked in the plan, and the two
testbenches and the gate check cover it. The first beat at
each of the three edge phases, the clock-gating checks from the port and the
enable registers, resets of 16 ns and longer with the gates closed, an access
in the first cycle after each reset, the configuration handshake across a
burst's end, a canceller holding tap_ack (for function), cap_valid outside a
window and during a burst, scan shift and capture, the insertion, skew and
crossing budgets, and the power table and estimate showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - A reset of one domain shorter than a cycle of the other, with the gates
       closed, gives the other domain a view of it for a single edge, and the
       gate passes its first edge two edges after the view rises. A gated
       receiver that reads the view misses it (in the plan as reviewed, the
       handoffs' stored toggle copies and the clear register).
     - The handoffs stay whole on the free clocks. The burst enables take the
       other domain's reset from the first stage of its reset-state chain as
       well, so the gate passes the first edge on which a gated register
       reads the view.
     - ``make bench-gates``: short resets of each domain at each edge phase
       with the gates closed, after an odd number of words on every crossing,
       then a burst checked from its first beat.
   * - P2
     - serious
     - dsp_hold has no cause for a working engine. A clk_sym reset in
       mid-pass ends the burst on the clk_sym side, and the clk_dsp gate
       could close on an engine with passes left.
     - None in the design. A clk_sym reset abandons the burst in any step, and
       the clear register clears every clk_dsp unit on the edges that the
       same reset opens, as in release 1.1. The plan now says so.
     - The bench's reset_sym run (a reset in mid-pass, then a burst), and
       ``make bench-gates`` (a reset in mid-pass, 2 us of closed gates, then a
       burst checked at the tap port).
   * - P3
     - serious
     - The workload run holds two unannounced windows, so it can start a
       window with the gates closed at two of the three edge phases at most.
     - A run that starts a window with the gates closed at each phase.
     - ``make bench-gates``, whose gate check reports the phases it saw.
   * - P4
     - minor
     - The gate check's deadline counted from the ack of a burst's last write,
       but the burst enables hold from the last edge that samples tap_ack
       high, so a canceller that holds tap_ack more than about 33 cycles would
       fail a correct design.
     - For the burst gates the deadline counts from the later of the two.
     - ``make bench-gates``, with a canceller that holds tap_ack after the
       last write.
   * - P5
     - minor
     - The average power formula takes the workload's average, which holds
       a one-pass burst and 35 mW of SRAM power added over the whole run, as
       the eight-pass burst's power, and the plan set no limit on it.
     - The plan states what P_w holds and the SRAM share (3.04 mW of the
       average in both releases). The 240 ns between the workload's bursts is
       under 0.01% of the run, so gating it moves P_w by far less than the
       goal's resolution. The average is reported, with no limit.
     - Run 20 and the release run's record.
   * - P6
     - minor
     - The plan argued a clk_ring reset with the gates closed for clk_dsp only,
       not for the tag that crosses from clk_sym.
     - None in the design: no clk_sym register reads the ring's reset, and
       the ring clears its own copy of the tag. The plan now says so.
     - The bench's reset_ring run, and ``make bench-gates`` (a ring reset
       with the gates closed, then the tag field read).
   * - P7
     - minor
     - The physical note found the free-running registers as those that trace
       to a clock mux through no gate, which takes in all of clk_ring, and
       called the crossing branches unchanged although they gain leaves.
     - The flow takes only clk_sym and clk_dsp registers, and the note says
       how the branches take the added leaves.
     - ``make clock-report`` on the release layout (crossing offset at ss, tt
       and ff).
   * - P8
     - minor
     - The baseline's registers take 8.93 mW, not 9.1 mW.
     - Corrected in the plan.
     -

Review of the capture gate
--------------------------

The capture gate was added after the review above, so it had a review of its
own. A reviewer who had no part in the gating got the requirements, the plan,
the physical note and the RTL of the top, the capture unit, the gate wrapper,
the handoffs, the synchronizers and the writeback, and worked the cases by
hand without a simulator. It went through all 267 registers of rft_capture
against the gate's enable and found no functional fault in the gate. The
first beat at each of the three edge phases, the last beat of a window,
windows lost by a gap or a clk_dsp reset, beats outside a window, an early or
busy start, the burst end and the burst count (an abandoned burst too), the
settling count after a reset of either domain alone (clk_dsp pulses shorter
than a clk_sym cycle too), a clk_dsp reset in mid-pass, the tag launch and its
spacing across a ring reset, glitches on the enable, scan shift through both
cascaded gates, the unit's own paths to the enable and four-state start-up
showed no fault. The findings concern the checks and the plan's statements.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The gate check failed the capture gate on any edge in a burst's
       passes, but a start beat in the passes (a window refused and counted
       lost) needs the beat's edge and up to 17 more for the loss count, the
       tag launch and its spacing. The check would fail a correct design, so
       no run could send such a beat.
     - The check allows a gate that stays closed through the passes the
       edges that follow a cap_valid beat or a reset, for as many edges as
       the capture unit needs after one. A new gate run sends a start beat,
       plain beats and an early start in the passes.
     - ``make bench-gates``, run passes_beats, with the lost count, burst
       count and tag read over the ring after the burst.
   * - C2
     - serious
     - No check would see an edge that the gate wrongly blocks. With
       burst_end taken out of the enable, the burst count never steps, yet
       the taps are right and the gate check passes. The same holds with the
       tag terms taken out of the unit's active.
     - A reference copy of rft_capture on the free clk_sym, bound into the
       top in both testbenches, must match the gated unit at every edge in
       every ring-visible output and in the beat it sends.
     - ``make bench`` and ``make bench-gates`` (the shadow check), and
       ``make bench-gates-bad`` with three mutants: burst_end out of the
       enable, the clk_dsp reset view out of it, and the tag terms out of
       active.
   * - C3
     - minor
     - The plan said that every register of rft_capture changes only on an
       edge that the gate passes. The port's start, err and tx copies (89
       registers) follow the bus on every edge.
     - None in the design. They are read only together with valid_q, which
       loads on the same edge. The plan and the unit's comment now say so,
       and the shadow check leaves the three copies out, comparing the beat
       only when one is sent.
     - The shadow check.
   * - C4
     - minor
     - The plan derived the clock-gating check for the two burst gates only.
       The capture gate is clocked deep in the tree, about 2.4 ns after the
       pin at ss, and cap_valid may change 2.0 ns after it, so the check's
       hold side rests on hold repair.
     - The plan gives the capture gate's check from the release layout.
     - Sign-off's timing in func at ss, tt and ff, and the figures in the
       plan.
   * - C5
     - minor
     - The capture gate's close count was 64 clk_sym cycles, so 62 stray
       edges after a burst would go unflagged. The unit needs exactly one
       edge after the one that takes the last write's ack.
     - 2 cycles, as the RTL now states.
     - ``make bench`` and ``make bench-gates`` (the gate check).
   * - C6
     - minor
     - Every gate's test enable is scan_mode, held at 1 in shift and in
       capture, so scan test never observes a gate's functional enable. An
       enable stuck at 0 would pass every pattern.
     - Release 1.3 moves every gate's test enable to scan_en. In shift every
       gate is open as before, and on a capture edge each follows its own
       enable. The SRAM wrappers keep scan_mode on the macro select, so their
       seven gates stay unobservable by a pattern.
     - ``make scan-capture`` on the final netlist, in ``make signoff``: every
       register behind each of the 18 gates compared after a capture edge,
       with each enable set to 0 and to 1 from the chains.
       ``make scan-capture-bad`` (one gate's test enable back on scan_mode)
       and release 1.2's netlist fail it.

Review of release 1.3
---------------------

Release 1.3 moves every clock gate's test enable to scan_en (item C6) and adds
spare cells for metal-only fixes. A reviewer who had no part in either got the
requirements, the plan, the change of the test enable with the plan's text on
lone beats, and the draft spare plan with its stage and plan table, before the
release layout. It read the layout builds of the time, including run 33's
sign-off reports and the first layouts with spares, and ran its own scripts on
copies. For the test enable it worked shift, capture and the return to shift
through each cascaded pair of gates with the parent open and closed, the
timing of scan_en to every gate against the shift budgets, functional mode
with scan_en at 0, the crossings on scan_clk and the lone-beat bounds, and
found no fault. The findings concern the spare plan and one sentence of the
interface.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - On the current netlist the spare stage placed 132 clusters, 16,186
       um2, 3.10% of the 522,431 um2 of function cells at the detailed
       placement, so the spare check's area rule failed where CI runs it. At
       3% only about 127 clusters fit, and reach needed 132 to 142.
     - The strong inverter and buffer and the delay cell are one size
       smaller (inv_2, buf_2, dlygate4sd1_1, 116.4 um2 a cluster), the spares
       count in the standard-cell area they are a share of, and the share is
       judged on the final layout, where the trees and repair have added
       about 13% of cells. On a placed DEF (CI) the check reports it only.
     - ``make spare-check`` on the final DEF, in ``make signoff``.
   * - S2
     - serious
     - On the first routed layout with spares, a router diode on the tie
       net of u_tap_sram's unused port stood 150.7 um from its cluster,
       because legalization had pushed that cluster 14.6 um away from the
       SRAM edge. The tree builder put u_capture_gate 125.2 um from the
       nearest cluster, against the check's 120 um.
     - The reach radius of the stage is 135 um, and 120 um for a site within
       20 um of an SRAM, a hard blockage or the core edge. A clock gate gets
       its own cluster unless one stands within 60 um of where the tree
       builder will put it.
     - ``make spare-check`` on the final DEF.
   * - S3
     - serious
     - Every spare output pin is on li1 with no net and no mcon. With mcon
       frozen, a metal-only fix could reach no spare output, and the
       router gives a one-pin net no landing.
     - mcon counts with the metal layers that may change (the physical note,
       Spare cells). li1 and everything below stay.
     - None. A statement of method. The script of a metal-only change is
       later work.
   * - S4
     - minor
     - Each spare tie net carries one mcon per li1 input. Routing it again
       when a spare is freed removes them, so an XOR of mcon against the base
       would not be empty.
     - As S3: mcon may change, and the XOR covers li1 and below.
     - None, as S3.
   * - S5
     - minor
     - A spare clock gate fed from a leaf of the clk_dsp tree (3.317 ns at ss)
       adds 0.35 to 0.6 ns, so its registers would arrive at 3.67 ns or later,
       outside the 3.0 to 3.5 ns insertion window.
     - The physical note says that its CLK must come from a tree net that
       arrives by about 3.1 ns at ss.
     - None. A statement of method.
   * - S6
     - note
     - A spare flop that a fix uses has SCE and SCD tied low, so it sits on
       no chain and captures its D in shift.
     - The physical note gives its clock, reset, scan enable and splice into
       a chain of the same tree.
     - None. A statement of method.
   * - S7
     - note
     - The interface told the tester to change scan_en while scan_clk is
       high, which allows 0.5 ns after the edge, where the gates' hold
       misses by about 2.5 ns. The reason given (the gates latch while
       scan_clk is low) was backwards.
     - The interface and the integration notes give the 8 to 16 ns budget
       of the shift constraints instead.
     - Sign-off's shift timing (run 33: setup slack 18.36 ns and hold
       slack 9.13 ns or more at the gates' test enables).

The reviewer did not simulate the capture edge with delays, ran no sign-off
on a layout with spares, and did not examine equivalence with the spare flops,
leakage and power of the spares, fixes in the clk_ring domain, or how an ECO
router reuses pin access.

Review of release 1.4
---------------------

Release 1.4 adds the loss cause (interface, Loss cause) as a metal-only
change of release 1.3's layout. A reviewer who had no part in it got the
requirements, the plan, the specification change, the RTL patch and the first
change list with the physical note's method. The first list had already been
laid out once as a trial (run 35), whose reports it read too. It traced every
existing net of the list in release 1.3's final netlist, applied the list to
a copy and compared each new register input and bits 67:66 with the patched
RTL for every input combination, and found the logic right. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - No testbench or model checked the field. The locked testbench and the
       gate testbench still expected 0 in bits 67:66 and would fail after a
       lost window.
     - eco/tb.patch and eco/gates_tb.patch check bits 67:66 against the
       expected code, and a loss cause bench with ten runs takes its codes
       from the reference model's table (eco/model.patch).
     - Sign-off's bench, coverage and mutants groups on release 1.4 (run 37),
       ``make eco-bench-cause`` and ``make eco-cause-mutants`` (eight mutants,
       all killed).
   * - R2
     - serious
     - Eight nets over the 0.5 ns slew limit at ss (0.83 ns at worst) where
       long new wires hung on weak drivers (nand2b_1, sdfrtp_1, a22o_1).
     - Cause bit 0 built in area5, long wires started at spare buffers or
       strong inverters, each segment bit's logic by its old input.
     - Sign-off's electrical group (run 36 and run 37).
   * - R3
     - serious
     - The route cleared every changed net's wire, so four nets of release
       1.3 lost met4, which the frozen table holds, and 31 nets (five clock
       leaves among them) lost 3.65 mm of wire.
     - Nets that only gain pins keep their wires and get branches. The two
       chain links on met4 nets are replaced.
     - Sign-off's frozen group and ``make mask-table`` (run 37).
   * - R4
     - serious
     - The six new flops lengthen chain 0 from 1,109 to 1,115 bits, and the
       scan checks read the lengths of the stitching log.
     - The lengths of the changed layout are traced in its netlist
       (scripts/checks/chain_lengths.py), and the scan checks run on it.
     - ``make metal-check-scan-shift`` and ``metal-check-scan-capture``
       (run 37); the integration notes give the new lengths.
   * - R5
     - minor
     - The Resets table said last_cause 00 after rst_dsp_n, though a
       cap_start beat on that edge decides the tag.
     - The row defers to Loss cause.
     - Cause bench run reset_meets.
   * - R6
     - minor
     - A gap in the synchronizer's delay after rst_dsp_n falls can show 00 or
       01, which the text did not allow.
     - The interface allows both.
     - Cause bench run reset_meets, which also requires one edge to explain
       every point.
   * - R7
     - minor
     - The introduction still described release 1.1, an early start had no
       example, and one line was overlong.
     - The introduction names release 1.4, with an example and a Release 1.3
       compatibility paragraph.
     - None. Text.
   * - R8
     - minor
     - The plan said the launch register is held for 16 cycles before the
       toggle moves. They change on the same edge.
     - The plan states the crossing as it is.
     - Sign-off's crossings group (the tag_cause entry).
   * - R9
     - minor
     - Nothing compared the layers at li1 and below with release 1.3.
     - ``make mask-table``: an XOR per GDS layer, with a failing copy
       (one cell moved).
     - ``make mask-table`` and ``mask-table-bad``.
   * - R10
     - minor
     - The six clusters around the capture unit and the ring are used up,
       so the spare check's reach rule fails on the changed layout.
     - The spare check takes the change list, judges the unused spares as
       before and reports the reach left (279.5 um at worst).
     - ``make metal-check-spare-check`` and its failing input.
   * - R11
     - note
     - The new registers keep their spare names, so scripts that match
       registers by name do not see them.
     - Their output nets carry the RTL names (u_capture.cause_latest,
       u_capture.tag_cause, u_ring.tag_copy[34:33]), by which sign-off's
       crossing list finds them.
     - Sign-off's crossings group.
   * - R12
     - note
     - After reset the tag reads as a complete window at index 0, as in
       release 1.3, and only the last tag of 16 clk_sym cycles is seen.
     - None. As specified.
     - None.

The reviewer ran no flow, simulation or sign-off of its own. It did not
judge power, the hand-off views or the hold table.

A second reviewer, also with no part in the change, got the revised (second)
list with the first review's findings, the route step that keeps the wires of
nets that only gain pins, the physical note and the reports of the second
list's layout. It traced every revised spare function in release 1.3's
netlist and found it right, compared the DEF entries of the two layouts net by
net, re-timed slew, capacitance and hold on sign-off's parasitics, and traced
the chains.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - minor
     - tag_event repeated to two muxes by one buf_2 over 308 um reached
       0.496 ns at ss, and cause_latest[0] over 325 um 0.470 ns, against the
       0.5 ns limit.
     - The third list repeats cause_latest[0] twice and selects the
       writeback mux on net47408 (tag_event low, an inv_4). Worst new net
       0.35 ns at ss.
     - Sign-off's electrical group (run 38).
   * - T2
     - minor
     - Nets that only gain pins do not keep all their wire: the router moved
       56 um of six such nets, five of them clock leaves.
     - The splice step measures and prints it on every run (47.3 um on run
       38), and the physical note states it. The clock means moved by 0.002
       ns or less.
     - The splice step's report; ``make metal-check-clock-report``.
   * - T3
     - minor
     - The changed layout's chain lengths were traced from the netlist that
       scan shift then judged, so they checked themselves, and the capture
       tables let every spare flop off the chains.
     - The lengths must be release 1.3's plus one for each spare flop of the
       list, and a spare flop is let off only while its clock is tied.
     - ``make metal-check-chains-bad`` (a copy with one splice undone fails).
   * - T4
     - minor
     - The hand-off documents said nothing of chain 0's new length, the new
       flops' places in it, the flops without reset or the masks changed.
     - The integration notes (Release 1.4) and the hand-off document give
       them.
     - None. Text.
   * - T5
     - minor
     - The mask table and the frozen start read release 1.3's build, which
       is not pinned, and ``make metal-handoff`` writes into the same
       hand-off folder as release 1.3.
     - The rewire stage refuses a base DEF without run 34's hash, and the
       GDS is streamed from it in the same make call. The hand-off folder
       holds release 1.4, the release.
     - The rewire stage's hash check.
   * - T6
     - minor
     - The changed-paths report missed the splice neighbours and the new
       flops' outputs and held hundreds of empty reports.
     - The report now reads the change list: paths into and out of each new
       flop in func, and along the splices in shift.
     - The final stage's report (run 38).
   * - T7
     - minor
     - Some statements of the note and the settings did not match the
       layout (wire lengths from unbuffered flops, SR[67]'s logic 73 um
       from its input, met4 in the settings' comment), and the clock report
       leaves spare instances out of its tree counts.
     - The note and the settings are corrected. The six new sinks stand at
       3.32 to 3.35 ns at ss in sign-off's clock check.
     - Sign-off's clocks group.

It found sound: every untouched net's DEF text, the cells, pins and grid;
met4, via3, via4 and met5 unchanged and li1 unchanged as a mask; hold on the
new paths at least 0.281 ns and on the splice neighbours at least 0.237 ns at
ff in both modes; the new nets at 64 fF or less; chain order and scan enable
of every splice. It did not review the testbench patches.

Review of release 2.0
---------------------

Release 2.0 adds a 112-lane speed grade that takes one pair-symbol in every
clk_dsp cycle, in release 1.0's outline and pins. The reviewer, who had no
part in the grade, got the requirements, the plan and the specification as
they stood before the grade's RTL change (commit de61601), the locked limits
of both grades, the physical design note, runs 12, 34 and 38, and release
1.4's RTL of the engine, the tap store, the SRAM wrapper and the top. It
worked the cases below through them with the figures of those documents, of
the SRAM macro's LEF and Liberty view, and of release 1.4's placed and final
layout and its tree stage report. It ran no synthesis, layout, simulation or
sign-off. Rows marked note are cases that held, with the figures that show
it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Port 1 of u_tap_sram has dout1[31:0], clk1 and addr1[1:0] on the
       macro's north edge and addr1[6:2] and csb1 on its east edge. At release
       1.0's place these edges face the core edge across the tie-off bands of
       21.9 um (8 rows) and 20.2 um instead of a 60 um channel, so the
       floorplan check fails on both. dout1 may drive only 27.6 fF, so its
       register must stand in those 8 rows, and the 35 nets of the north edge
       must leave along them on about 29 met3 and 35 met1 tracks.
     - Move u_tap_sram about 40 um south and 40 um west, keeping the outline
       and every pin, so that both edges face 60 um channels with their
       strips. The port 1 read register stands in the north channel within
       100 um of dout1, and the outline table and the floorplan check take the
       grade's place.
     - Run 39 showed it: the floorplan check failed on both edges and the
       first detailed placement broke dout1[17]'s limit. From run 40
       u_tap_sram stands (-40.48, -40.80) um from its release 1.0 place
       (``flow/macro_moves.txt``), with channels of 62.7 and 60.7 um, and the
       floorplan check holds the move to the nanometre. From run 41 every
       SRAM read register is placed in front of its pin. Sign-off's
       electrical and routing groups pass on runs 40 to 42.
   * - R2
     - serious
     - The residual register's cycle holds clock-to-output, the 18-bit
       subtract, the 10-bit saturation and setup. At ss that leaves about
       10.5 ns after 0.36 ns of uncertainty, 0.23 ns of OCV on the 2.3 ns of
       tree below the burst gate, 0.29 ns of skew, 0.5 ns clock-to-output and
       0.15 ns setup. Run 12's path through the same logic and the 16-way
       fan-out needed about 13.6 ns at ideal clocks, against 11.5 ns, so even
       without the fan-out the stage starts 1 to 2 ns long, and release 1.4's
       layout gained only 1.8 ns on its worst path (-0.924 to +0.880 ns).
       The cycle before it only adds 128 to the tree's sum, and the copy
       stage, with at most about 2.2 mm of buffered wire (2 ns) from the
       band's east end, has 8 ns to spare.
     - Fold the round_8 offset into the tree, where the second node of the
       seven-input level has a free input. Cycle 9 then takes the subtract
       alone and cycle 10 the saturation into the residual register, and
       DELAY and the pass length stay as planned.
     - The offset was not moved into the tree. The grade's synthesis
       (commit 09ca301) has its worst paths in the tree's first level
       (-0.90 ns at ideal clocks), none on the residual, and sign-off's slack
       group passes on runs 39 to 42 (+0.599 ns at ss on run 42, on the
       accumulator).
   * - R3
     - serious
     - Run 12 gave -738.4 ns of total negative slack at 112 lanes. The
       residual's group registers are 160 bits (16 groups of 10 bits), which
       can account for at most 160 x 2.131 = 341 ns, so at least 397 ns sits
       on endpoints that the plan does not name, against -7.3 ns in all at
       56 lanes. The plan calls the accumulator loop's timing unchanged, but
       that loop is release 1.4's worst path at sign-off (+0.581 ns at ss,
       tap[0] to tap[1] of lane_group[7].lane[5], run 38), and with one tap a
       lane it closes on its own register and is built anew on 2,688 bits.
     - Synthesize the 112-lane RTL again before the change, list the failing
       endpoints by register group, and give every group that misses its own
       pipeline or structure in the plan.
     - Synthesis of the grade's first RTL (commit 4000748) put every one of
       the 20 worst endpoints in the gradient registers (-2.89 ns), where the
       high half's select had become a 24-bit chain. The split accumulator of
       commit 09ca301 (plan, Release 2.0) took the worst path to the tree
       (-0.90 ns) and the total to -22 ns, and detailed placement gave
       +0.209 ns (run 39).
   * - R4
     - serious
     - On release 1.4's base layout the built clk_dsp tree has a mean of
       2.885 ns at ss for 8,270 registers, and its root line (clkbuf_1,
       clkbuf_16) adds 0.418 ns to reach 3.303 ns. The line only adds delay,
       so it can give back those 0.418 ns but not a level of 0.35 to 0.5 ns.
       A level of 0.5 ns with the line removed leaves the mean at 3.39 ns and
       the latest register, about 0.14 ns later (run 15), at 3.52 ns, before
       the 0.2 ns that routing moves the tree and the 0.6 ns that it moved
       between placements (run 08). The grade also adds clk1 of u_tap_sram at
       (2,753.6, 1,848.4) um, 3.19 mm from the clock pins and about 0.9 mm
       farther than any clk_dsp sink of release 1.4.
     - Build the grade's tree on a trial placement before the RTL change. If
       its mean at ss passes 3.30 ns, make the tree shallower (a larger
       cluster, stronger top buffers, the group and SRAM gates nearer the
       root) instead of counting on the line, and stop the tree step when the
       built mean is over target.
     - No trial tree was built before the RTL change. The flow's tree and
       delay line met the window on every layout: on run 42 clk_dsp reaches
       its registers in 3.155 to 3.422 ns at ss (mean 3.324) and clk_sym in
       3.316 to 3.429 ns, with 0.267 ns of skew (``make clock-report``).
   * - R5
     - minor
     - The floorplan check holds the utilization at the floorplan to 46%
       within 2 points. The grade's (523,188 + 1,991,769) / 5,195,690 um2 =
       48.4% fails it. The requirements ask for a starting utilization of
       46%, which at 112 lanes needs a 5.47 mm2 core and a 5.56 mm2 die, over
       the 5.30 mm2 allowed (run 12).
     - The plan states the grade's 48.4% as a departure from the 46% with its
       reason (the chip's footprint and the die limit), and the check judges
       the grade against the figure derived from its netlist in the fixed
       core.
     - The plan states the 48.4% and its reason, and the floorplan check
       judges the grade against it (``PLANNED_UTILIZATION``) from run 40 on.
       ``make check-floorplan-bad`` still refuses its broken copies on the
       grade's floorplan.
   * - R6
     - minor
     - The macro model writes port 0 and reads port 1 on the falling edges of
       their own clocks in one time step. A read of the word being written
       returns the old or the new word as the simulator orders the two
       processes, and the model only prints a warning. The real macro gives
       undefined read data. The grade's schedule never does it (R15), but no
       check would fail a change that did, and the specification still says
       that the users of the tap SRAM take it in turn.
     - A checker bound into the tap SRAM wrapper fails the run when port 1
       reads the word that port 0 writes in the same cycle, and a copy whose
       update writes each word in the cycle that reads it must fail it. The
       specification's Shared resources paragraph says that the grade's
       engine uses both ports in one cycle but never on one word.
     - ``tb/rft_tap_port_check.sv`` is bound into every build of
       ``make bench``, and ``make tap-port-check-bad`` shows a copy whose
       update reads the word it writes failing it. The interface's Shared
       resources paragraph now says that the engine uses both ports in one
       cycle but never on one word.
   * - R7
     - minor
     - In shift the wrapper's test_mode term holds csb0 high, but the plan
       says nothing of csb1. Port 1's gate opens with scan_en, so without the
       same term port 1 reads on scan_clk edges, and on capture edges
       whenever its loaded enable is 1, with dout1 unknown in the four-state
       run. The new gate also needs its bounds for the gate check, and the
       clock report gains an eighth SRAM pin.
     - csb1 takes the same test_mode term as csb0, the port 1 read register
       stays inside u_tap_sram so that the scan stage leaves it off the
       chains, and the new gate states its bounds like the seven SRAM gates.
     - rft_tap_sram gives csb1 the same test_mode term, its read registers
       are inside u_tap_sram and stay off the chains, and ``make xcheck``,
       ``scan-shift``, ``scan-capture`` and the testbench's gate check pass on
       run 42 and at 112 lanes.
   * - R8
     - minor
     - The locked testbench fixes its budget at 17,400 cycles a pass and 500
       for the writeback, so at 112 lanes it accepts a one-pass burst of
       17,900 cycles and eight passes of 139,700 cycles from the last beat.
       The grade's 8,700 and 83,333 are judged only by sign-off's goals in a
       full sign-off, which CI does not run.
     - A project check in CI reads the FIGURE lines of the grade's workload
       run and fails above 8,700 or 83,333, or on a missing line. Its failing
       input is a log with 8,701.
     - ``make bench-figures`` and ``make bench-figures-bad`` (commit
       01551c0), both in CI.
   * - R9
     - minor
     - Release 1.4's engine derives its load and update from two port cycles
       a word. At 112 lanes it holds the stream back 51 cycles a pair for the
       load, runs the update for 116 cycles, alternates the current and
       burst-time copies on port 0, and marks the NEXT words by bit 6 of the
       update count. At one word a cycle the NEXT words are counts 32 to 55,
       so bit 6 would give them step_shift. A stream still held back 51
       cycles gives 4 x 2,170 + 19 = 8,699 cycles a pass, one under the
       limit, so the goal would not catch it.
     - The plan lists these schedule constants among the grade's changes,
       and the grade's pass figure is checked against the plan's own count
       (about 8,495 cycles) as well as the limit.
     - The engine marks the NEXT words by bit 5 of the update count, and the
       next_step runs of the locked testbench pass at both lane counts. The
       pass figure is 8,499, the plan's 8,480 with the split accumulator's
       drain cycle plus 19 (``make bench-figures``).
   * - R10
     - minor
     - The plan keeps release 1.4's schedule at 56 lanes (port 1 tied,
       DELAY 4, a 116-cycle update), but the grade edits the engine, the tap
       store and the SRAM wrapper that both grades share, and the flow and CI
       build the 112-lane grade by default. The 56-lane build then gets
       simulation only, with no synthesis, equivalence or layout, and the
       released 56-lane block is release 1.4's layout, a metal-only change on
       release 1.3's, not a build of this tree.
     - The plan says that the 56-lane grade ships as release 1.4's signed-off
       layout. The 56-lane synthesis of the changed tree is proved equal to
       release 1.4's RTL, and its workload run must give release 1.4's 16,907
       and 137,341 cycles.
     - Not done as asked. The 56-lane grade ships as release 1.4's
       signed-off layout, built from its release commit (release history).
       The tree's 56-lane RTL takes the grade's load and update too, so it is
       not equal to release 1.4's and gives 16,687 cycles a pass, not 16,907.
       It is simulated only: the locked testbench, the cause bench and the
       meetings bench at 56 lanes run in CI. This stays open.
   * - R11
     - minor
     - The plan gives no power figure for the grade. Release 1.4's 118.84 mW
       on the workload at tt holds 35 mW for the SRAMs and 83.8 mW for the
       rest, most of it the engine (7,753 of 9,083 registers). Doubling the
       engine's switching puts the grade well above the 120.04 mW goal that
       release 1.2 set, while the energy of a burst changes less, because the
       passes take half as long.
     - State the grade's workload power at tt, its power between bursts
       against 25% of the baseline and its average over 20 ms, and which of
       release 1.2's goals the grade's sign-off keeps, with the reason.
     - Run 42: 123.35 mW on the workload at tt, 2.929 mW between bursts
       (16.7% of the baseline, ``make power-spell``) and 90.4 uJ for an
       eight-pass burst (``make power-burst``). The 120.04 mW goal stays in
       the 56-lane configuration only, because it bounds release 1.2's clock
       gates against a baseline of the same schedule.
   * - R12
     - note
     - Release 1.4 places 539,240 um2 of cells in a block of about 0.9 mm2 at
       the placer's target of 0.60 (0.62 at most per 100 um square, 0.69 at
       the end). The grade's 707,000 um2 at placement need 1.18 mm2 at the
       same target, about 55% of the 2.1 mm2 of rows between the SRAM rows'
       60 um strips. The target caps the local density, so the block grows by
       about 0.28 mm2 and its wires by about 15%, and the plan's quarter of
       the rows is a core average. Its edge comes closer to the SRAM channel
       mouths, where the first global routes at 56 lanes overflow by
       2,000 to 2,400 tracks.
     - None for density. The plan gives the band's area and the block's
       extent, and the grade's first placement goes through global routing
       before the RTL change.
     - Global routing of runs 39 to 42 ended with 1 track of overflow on one
       gcell edge (4 on release 1.3's), which detailed routing cleared with no
       violation.
   * - R13
     - note
     - Release 1.4's hold buffers are 1,346 cells and 7,712 um2 (1.28%), most
       on the port paths. The lanes' delta and gradient shift crosses 15
       group boundaries instead of 7, which adds 656 bits that shift between
       gated branches, and even with a buffer on each the share stays about
       1.4% of 795,000 um2.
       The crossings hang on their own mirrored branches, so a deeper main
       tree lengthens both crossing lines alike and adds about 0.02 ns of OCV
       at ff to the worst hold path (+0.091 ns, u_handoff_command, run 38).
     - None. The plan says that the crossing branches do not follow the
       depth of the main tree.
     - Run 42: 1,466 hold buffers, 1.18%, each in a path class, a crossing
       offset of 0.045 ns at ss, and +0.135 ns of hold at ff.
   * - R14
     - note
     - The static drop is linear in the currents, so when no current more
       than doubles it at most doubles, to 2 x 24.4 mV = 48.8 mV (2.7%)
       against the 54 mV allowed. With the SRAMs held at 5 mW each, doubling
       the other 83.8 mW gives 1.7 times release 1.4's current and about
       2.3%. The argument holds.
     - None.
     - Sign-off's ir group: 1.27% on run 42.
   * - R15
     - note
     - Recounted from the engine as described, a pair takes 2,056 cycles of
       stream, 2 of drain and 61 of update, so a pass takes 8,476 cycles, or
       about 8,495 with the 19 that release 1.4's testbench adds, 205 under
       8,700. Eight passes take about 67,827 cycles from the last read ack,
       against the specification's 8 x 8,700 + 500 = 70,100, and about 70,045
       from the last beat, against 83,333. The last update write is in cycle
       60 of the update and the next load's first read in cycle 61. The load
       reads addresses 0 to 223 on port 0 and 256 to 479 on port 1, the
       update reads word i on port 1 while port 0 writes word i - 5, the
       burst-time writes end before taps_complete rises, and the writeback
       reads start after the engine's done. No cycle reads and writes one
       word, and no port takes two accesses.
     - None. The schedule holds.
     - 8,499 and 70,077 cycles (``make bench-figures``), and the port check
       of R6 in every run of ``make bench``.
   * - R16
     - note
     - At 112 lanes about 11,250 flops go on the chains (11,472 registers less
       the SRAM wrappers' read registers), so the 8 chains hold about 1,410
       each, and the plan's 1,450 is 58 us of shift at 25 MHz. The chains keep
       their order by tree with the two lockup latches, and the three trees
       still meet at the clk_dsp mean in shift.
     - None. The integration notes give the new chain lengths.
     - ``make scan-shift`` on run 42: 11,538 scan flops in 8 chains of 1,442
       or 1,443 flops, each bit exact.

The reviewer did not judge the testbench's coverage of the grade, the spare
plan at 112 lanes or the hand-off views. The covered-by column names what ran
after the review.

Surviving mutants of release 2.0
--------------------------------

Sign-off's draw on the grade's RTL (run 42) left five survivors of the 30 over all modules, one more
than its bar allows, and two of the 20 in control logic. The draw moved with the grade's RTL, so only
mutants 1 and 6 resemble earlier survivors. The burst edge bench (``make bench-edge``) was written for
them, and ``make bench-edge-mutants`` runs it against sign-off's mutated design: every run passes
unmutated, and each of six control mutants of the same draw fails its run, but none of the seven
survivors fails any run. A comparison of every port output over 524 random and targeted runs found no
difference for any of them either. Each verdict below is a written argument at the cycle level, not a
proof. Sign-off's own proofs decided none of them, at patience 3 and again at patience 8, where they
stop at their frame limit. The check therefore stays in signoff/pending with 25 of 30. The RTL of
release 2.1 (run 44) drew the same 30 and 20 mutants and left the same survivors, and the rows below
hold for it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 30

   * - id
     - severity
     - mutant
     - verdict
     - covered by
   * - N1
     - low
     - Mutant 0, rft_window_writer line 100: the lower half's byte mask
       takes bit 1 of the upper half, so an even beat writes all four bytes
       of its word.
     - Unobservable. The odd beat rewrites bytes 2 and 3 in the same window,
       and the engine reads a window only once its 1,024th beat has been
       written, so every word it reads has had both halves written in order.
       Only windows cut after an even beat differ, and they run no passes.
     - ``bench-edge`` run window_rewrite (later windows over earlier
       content), which passes with the mutant.
   * - N2
     - low
     - Mutant 1, murter_rft line 185 (sym_tail): bit 3 inverted on the count
       down, so the clk_sym hold lasts 8 edges in place of 16.
     - Unobservable, as in release 1.2 (M1 above): every register behind
       the clk_sym gate that still has work sets one of the gate's causes.
     - ``make bench-gates-bad`` (the gate check holds the 16-edge hold) and
       ``bench-edge`` run idle_ack.
   * - N3
     - low
     - Mutant 6, rft_tap_sram line 65: port 0's read capture also takes the
       macro's output after a write.
     - Unobservable. Both readers of the word, the load and the writeback,
       sample it on the edge right after it arrives, so a later capture
       never reaches them, and no port 0 write follows a port 0 read in the
       next cycle.
     - Argument only.
   * - N4
     - low
     - Mutant 11, rft_clock_gate line 26: lane group 8's gate held open by
       its test enable.
     - Unobservable at the ports. The group's registers reach a fixed point
       in idle, and a gradient that a clear leaves is replaced by zeros in
       the next load before use. Only clock power changes.
     - Argument only. Sign-off sets such a mutant aside when its analysis
       finishes, which it did not on this design.
   * - N5
     - low
     - Mutant 26, murter_rft line 242 (dsp_tail): bit 0 of the clk_dsp hold
       held at 0, so the hold lasts 8 edges in place of 16.
     - Unobservable. Every event that clk_dsp must see keeps the gate open
       itself, and the one left for the hold, a stray ring acknowledge after
       a clear, is ignored and flushed before the engine asks again.
     - ``make bench-gates-bad`` and ``bench-edge`` runs ring_stall and
       dsp_reset_start.
   * - N6
     - low
     - Mutant 94 (control), rft_engine line 566: a clear leaves the update
       pipeline shifting.
     - Unobservable. After a short rst_sym_n pulse during an update it
       writes up to three stray words into the current copy of that pair,
       but that burst is abandoned and the next burst's 448 tap reads write
       every current word again before the engine reads one.
     - ``bench-edge`` run reset_update (5 of its 10 resets land under the
       clear mid-update).
   * - N7
     - low
     - Mutant 110 (control), rft_engine line 297: pass_index[0] toggles in
       IDLE.
     - Unobservable. pass_index is read only in UPDATE, and the only way
       from IDLE into STREAM loads it with 0.
     - ``bench-edge`` run pass_restart.
