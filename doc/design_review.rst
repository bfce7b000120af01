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
     - The clock gate check of the workload run watches the 15 gates by
       hierarchical name, which the sign-off command's bench rules forbid, so
       sign-off's own bench runs leave it out.
     - The check runs in ``make bench``, which CI runs on every landing, and
       in ``make bench-4state``.
     - ``make clock-gates-bad`` (one gate held open). A gate added later is
       not watched until the monitor names it.
   * - W7
     - low
     - The block's timing models cover func mode only. scan_clk, scan_en and
       scan_mode have no arcs, and the resets only their 3 ns setup arc.
     - Shift mode must be timed flat at the top, with the netlist and SPEF.
     - Written in the hand-off document. Not covered by a test.
