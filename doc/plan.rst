Murter-RFT design plan
======================

Murter-RFT is the refresh tracker of our 1000BASE-T PHY. During low-power idle
the echo and NEXT cancellers and timing recovery are frozen, and about every
20 ms a refresh burst gives the tracker a window of slicer error and transmitted
symbols. The tracker captures a 2,048-symbol window for each of the four pairs,
replays it eight times through a gradient engine and writes the corrected echo
and NEXT taps back to the cancellers over the tap port.

The block is one flat sky130hd level, ``murter_rft``, signed off at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in the modes ``func`` and
``shift``. We keep it flat because its standard cells and seven SRAMs fit one
layout run, and because the clk_sym/clk_dsp crossings and the insertion window
are easier to hold with both trees built in one run.

The ports, register fields and every outcome that a testbench checks are in
the interface specification. This document gives the structure behind them and
derives the main sizes and margins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - clk_dsp
     - 12.0 ns
     - 250 MHz PLL divided by 3, outside the block
     - rate buffer read side, window writer, the seven SRAMs, engine, tap store
   * - clk_sym
     - 16.0 ns
     - the same PLL divided by 4
     - capture, rate buffer write side, writeback and tap port, status counters
   * - clk_ring
     - 50.0 ns
     - ring master, asynchronous
     - ring segment
   * - scan_clk
     - 40.0 ns
     - test pad
     - every tree, in shift only

clk_sym and clk_dsp are synchronous, with rising edges aligned every 48 ns, so
paths between them are timed and never synchronized. The requirements allow at
most one mux between the two flops of such a path. The narrowest setup window
is 4 ns (a clk_dsp edge at 12 ns to the clk_sym edge at 16 ns, and a clk_sym
edge at 32 ns to the clk_dsp edge at 36 ns), and hold is checked on the aligned
edge. The two trees enter on separate pins and share no cells, so OCV gets no
common-path credit.

We therefore make every crossing a held register with a toggle bit, launched on
one edge and sampled by a plain flop on the other side, with no logic between
them. The receiver takes the word one cycle later when its sampled toggle
differs from its stored copy. A clk_sym word is held for 16 ns and clk_dsp
samples every 12 ns, so no word is missed. A clk_dsp word is held for at least
two clk_dsp cycles for the same reason.

clk_dsp comes from a divide-by-3, so we do not count on a 50% duty cycle. The
SDC gives it a high phase of 8 ns, the worst case for the SRAM read that starts
at the falling edge.

The ring is the only asynchronous crossing. Status counters are counted in Gray
code in clk_sym and each bit is synchronized into clk_ring. The last window's
tag is held in clk_sym and taken by the ring when a synchronized toggle
changes. The configuration moves from clk_ring to clk_dsp by a request and
acknowledge pair, each through a two-flop synchronizer. The ring copies step
size and pass count into a separate register when the request arrives and holds
only that copy, so that update commands are never blocked or lost.

Resets
------

Each domain has its own active-low reset port, asserted asynchronously and
released through a reset synchronizer in that domain. A domain learns that
another is in reset through a two-flop synchronizer of that domain's
synchronized reset.

Registers that launch a clk_sym/clk_dsp crossing, and their toggles, have no
asynchronous reset. They are cleared on a clock edge by their domain's reset,
synchronized on assertion as well as release, so a reset changes a crossing
only on an edge that timing covers. While either domain is in reset, each
receiver loads its stored toggle copy from the incoming toggle and takes no
word. Without this, a reset of one side after an odd number of words makes the
receiver take the last old word as a new one.

The tap port flops are cleared on an edge as well, with one exception. tap_req
also takes the clk_sym reset asynchronously, because at power-up the
reset-state chains hold arbitrary values for two edges, and a canceller that is
already running would otherwise see the request flop's power-up state. On a
reset tap_req falls first (at once for rst_sym_n, on an edge for rst_dsp_n) and
the address, data and direction follow at a later edge, so a canceller never
samples a request with a partly cleared address. The specification gives the
outcome of each reset alone in mid-traffic, and of the first access after it
ends.

A reset pulse shorter than a cycle of the other clock can leave that domain's
view of it low on a single edge. A reader that acts on the edge on which it
reads the view is safe, but one that must act an edge later would miss it. The
readers of the two views are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reader
     - what it does with a view low on one edge
   * - capture settling count (clk_sym)
     - cleared on that edge, so the block is not ready from the next edge on
   * - capture window end (clk_sym)
     - ends an open window as lost with cause 00 on that edge. A start beat
       registered on the edge before still opens a window on that edge, so
       the unit also keeps the view of the previous edge and ends such a
       window on the next edge.
   * - writeback abandon and port clear (clk_sym)
     - abandons a burst and drops tap_req on that edge. A window opened on
       that edge is abandoned one edge later through the capture unit's loss,
       before any request can rise.
   * - clk_sym burst enable and capture gate
     - open the gates for that edge from the chain's first stage
   * - clear register (clk_dsp)
     - clears every clk_dsp unit on the next edge, and one clear edge returns
       each to idle. Words sent before the clk_sym reset arrive before the
       clear, and the clk_sym side sends none until its capture is ready
       again after the release.
   * - clk_dsp burst enable and hold
     - keep the clk_dsp gate open for that edge and 16 more

Modes
-----

In ``func`` scan_mode and scan_en are held at 0. In ``shift`` scan_mode is held
at 1 and scan_en is free, with an input delay against scan_clk, so that the
scan_en tree, the shift paths and the functional paths are all timed under
scan_clk. With scan_mode at 1, the clock mux at the root of each of the three
trees selects scan_clk, the reset synchronizers are bypassed so that the reset
ports hold the registers, and the SRAM selects are forced inactive. Every clock
gate takes scan_en as its test enable (since release 1.3), so it is open while
the chains shift and follows its own functional enable on a capture edge
(scan_mode 1, scan_en 0). Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps in both modes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - job
   * - rft_capture
     - clk_sym
     - registers the bus, counts symbols, frames the window, decides loss
   * - rft_rate_buffer
     - clk_sym to clk_dsp
     - held beat register with a toggle, sampled by clk_dsp into a two-beat
       buffer
   * - rft_window_writer
     - clk_dsp
     - packs beats into words and writes the six window SRAMs
   * - rft_engine
     - clk_dsp
     - sequencer, transmit history, lanes, adder tree, residual, broadcast,
       tap update
   * - rft_tap_store
     - clk_dsp
     - owns the tap SRAM and serves the burst-time taps, the engine and the
       writeback
   * - rft_writeback
     - clk_sym
     - runs the burst in clk_sym and the tap port
   * - rft_ring
     - clk_ring
     - ring segment, configuration and status registers
   * - rft_handoff
     - clk_sym and clk_dsp
     - one held word with a toggle, used for every timed crossing
   * - rft_sram_512x32, rft_clock_gate, rft_clock_mux, rft_sync,
       rft_reset_sync
     -
     - wrappers around the SRAM, sky130_fd_sc_hd__sdlclkp, the clock mux
       cell and the synchronizers

A burst runs as follows. When a window opens, rft_writeback starts reading all
448 taps of the frozen cancellers, and rft_tap_store pairs them into words and
writes each word both as the current copy and as the burst-time copy. The
window flows through the rate buffer into the SRAMs at the symbol rate. Once
the window and the taps are complete, and the configuration has arrived from
the ring, the engine runs the programmed number of passes, and rft_writeback
then writes the 448 current taps back.

Engine
------

The engine works pair by pair. For pair p it loads the tap change
d = w - c (current minus burst-time copy) for all 112 taps into the lanes, two
taps per lane, and then streams the pair's 2,048 symbols at one pair-symbol
every two clk_dsp cycles. The transmit history is a shift register holding 64
symbols of pair p and 16 of each other pair. The first 63 symbols only fill the
history, and the tap load runs during that fill. For each symbol the lanes form
d(k) x(n-k), a pipelined adder tree sums the 112 terms, and the residual is
broadcast back through one replicated register for each group of seven lanes.
Each lane adds r(n) x(n-k) to its 24-bit gradient accumulators, using history
delayed by the residual's latency. At the end of the pair the update is
written to the current copy. The arithmetic is defined bit for bit in the
interface specification.

The gradient fits 24 bits because the magnitude of r x is at most 1,024 and a pair has 1,985
residuals, so the magnitude of g is at most 2,032,640, below 2^23. The accumulator loop is
one cycle of select, 24-bit add and hold mux, with the product registered ahead
of it.

Lane count. LANES must divide 112, so 56 (two cycles per pair-symbol) and 112
(one) are the values in the accepted range. LANES was set at the trial
synthesis of the full RTL, where 56 lanes gave 36,009 cells, nearest the
planned 36,000. A later rework of the lanes (rotating gradients, a split
accumulator carry and a shared tap update) brought the 56-lane design down to
28,376 synthesized cells with the same function, and the planned size is
corrected to that figure. No function was cut and no logic was added to reach
it. Cell counts here include the seven SRAMs.

The frozen RTL at 112 lanes synthesizes to 43,093 cells, 11,472 of them
registers, and 523,188 um2 of standard cells (run 12, synthesis only), which is
52% more cells and 31% more area than at 56. At the starting utilization of 46%
that needs a core of 5.47 mm2 (2,864 x 1,909 um) instead of 5.20 mm2, and with
the 10 um margin a die of 5.56 mm2, over the 5.30 mm2 goal. Kept in the present
core, it would raise the utilization from 46.4% to 48.8%. Its residual path
also misses the clock by 2.1 ns before repair, against 0.9 ns for the worst
path at 56. A pass at 56 lanes already fits the 2 ms budget, so halving it buys
nothing, and LANES stays at 56. Release 2.0 adds a 112-lane grade for a chip that needs the
passes within 1 ms (Release 2.0: the 112-lane grade).

Throughput. Eight passes must end within 2 ms of the burst end, which is
166,666 clk_dsp cycles, or 20,833 a pass. At LANES = 56 a pass streams
4 x 4,096 = 16,384 cycles and the specification bounds it at 17,400, which
leaves about 1,000 cycles for the tap update of four pairs, pipeline drains and
the crossing into clk_sym.

Memories
--------

All seven SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8, used through port 0.
Port 1 is tied inactive, except on u_tap_sram of the 112-lane grade, which
reads through it too (Release 2.0: the 112-lane grade).

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - word
   * - u_err_sram0 to u_err_sram3
     - error window of pair 0 to 3
     - four 8-bit errors, symbol 4a+i in byte i of address a
   * - u_tx_sram0, u_tx_sram1
     - transmit window of pairs 0 and 1, and of pairs 2 and 3
     - four symbols of both pairs, 24 of 32 bits
   * - u_tap_sram
     - taps
     - current copy at addresses 0 to 223, burst-time copy at 256 to 479, two
       taps a word

Each SRAM has its own clock gate, open only for cycles with an access. The
macro gives read data after the falling edge, so the wrapper registers it on
the next rising edge, right beside the macro.

The SRAMs have a typical Liberty view only. We derive an ss view with delays
and setup constraints scaled by 1.35 and an ff view with delays scaled by 0.75
and hold constraints made 25% tighter, and no constraint of a derived view is
looser than the typical one. The derived views leave out the typical view's
0.04 ns transition limit on addr0 and wmask0, which no cell meets. The SDC
holds those pins to a transition that a strong buffer beside the macro meets at
ss. The 5% OCV applies on top, and sign-off adds its 10% derate for a
typical-only view as well. Timing figures that involve an SRAM pin are
therefore estimates resting on a scaled typical model.

Floorplan
---------

The floorplan follows the data flow. The capture bus enters on the west edge
and the window SRAMs stand along the west and south, the engine sits in the
middle of the band between the SRAM rows, and the tap store and the tap port
are at the east end. The ring pins are on the north edge between u_tx_sram1
and u_tap_sram, and the clocks, resets and scan pins enter at the middle of the
south edge through a 60 um channel between u_err_sram1 and u_err_sram2.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - port 0 faces
   * - u_tx_sram0, u_tx_sram1
     - north row, west and middle
     - south, into the band
   * - u_tap_sram
     - north row, east end
     - south
   * - u_err_sram1, u_err_sram2
     - south row, either side of the clock channel
     - north
   * - u_err_sram0
     - south-west corner, upright
     - east
   * - u_err_sram3
     - south-east corner, upright
     - west

Every macro edge with used pins faces a channel of at least 60 um, and edges
with only tie-off pins keep at least 20 um, toward the core edge too. That band
holds rows with taps, so the tie cells of port 1 stand beside their pins
instead of driving long wires through the die margin (run 10). The outline
is 1.5:1, and its area is the standard-cell and SRAM area over the starting
utilization of 46%, as derived from the frozen netlist under RTL freeze below.
The derivation in detail, the orientation of each SRAM as the LEF requires it,
the pin spans, the power grid and the scan chains are in the physical design
note.

Clock trees
-----------

clk_sym and clk_dsp must reach their registers 3.0 to 3.5 ns after the block
pin at ss, to balance the neighbours' 3.2 ns trees, with at most 0.6 ns of skew
in each domain. A tree over this die reaches the registers in about 2.2 to
3.0 ns at ss, so each tree gets a short line of delay cells after its clock
mux, sized from the built tree. clk_ring gets one too, although no insertion is
asked of it, because in shift scan_clk drives all three trees and they must
meet there. The crossing registers of clk_sym and clk_dsp must be clocked
within 0.1 ns of each other at ss, because every offset between them comes
straight out of the 4 ns setup window or the hold margin at ff. They are
therefore placed together in one region and clocked from two branches of their
own, built as mirror images from the same cells, so that the offset rests only
on the wires (see the physical design note, section Clock trees).

Power and test
--------------

Power is on met4 (vertical) and met5 (horizontal) straps over met1 rails, and
met5 crosses the SRAMs and joins their met4 rings. Signals route on met1 to
met4. Static IR drop must stay within 3% of the supply on each rail at the
workload's power with 5 mW added for each SRAM. The grid is fed where the
chip's grid meets it, at the met5 strap ends on the west and east edges. The
3% limit is the block's share of the chip's drop, which adds to ours.

Between bursts the clock gates of the engine's eight lane groups and of the
seven SRAMs are closed, and the registers behind them see no clock edge. The
rest of the block, and the whole of each clock tree above those gates, keeps
running. Release 1.2 stops it too; the next section gives the plan.

Scan flops replace every flop after the floorplan, except the SRAM wrappers'
read registers, and eight chains are stitched by location after global
placement. A chain changes tree only through a lockup latch, and no chain ends
on the first stage of a synchronizer. scan_en gets a buffer tree.

Power between bursts
--------------------

A burst takes about 1.74 ms of every 20 ms. The rest of the time the block
waits for the next window, and with the 15 gates of release 1.1 it draws about
17.5 mW at tt there, against about 120 mW during a burst, so the wait is more
than half of the block's average power. Release 1.2 stops the clocks of
everything that need not run between bursts. Nothing changes at a port or a
ring field.

Idle power is measured by ``make power-spell`` (``tb/rft_power_tb.sv``): one
eight-pass burst on the final netlist, then 60 us with the capture bus idle
(cap_valid and cap_start low, data held), the tap port quiet and the ring master
polling as a live chip's would (a capture, 288 shifts, an update that writes
this segment's configuration again, and 10 idle cycles, every 15 us). The
simulator counts every net's activity over the middle 30 us, and the report
reads it at tt with the flow's tt extraction and breaks it down cell by cell
(``scripts/power_breakdown.py``). The baseline is the layout of the folded
sources through the unchanged flow (run 20):

.. list-table:: Idle power of the baseline at tt, middle 30 us of the spell (run 20)
   :header-rows: 1

   * - part
     - mW
     - registers (stopped)
   * - clk_sym tree (no gate)
     - 1.481
     -
   * - clk_dsp tree above its 15 gates
     - 6.345
     -
   * - clk_dsp gates, and the tree below them
     - 0.034
     -
   * - clk_ring tree
     - 0.172
     -
   * - registers, capture
     - 0.751
     - 267
   * - registers, rate buffer
     - 0.886
     - 274
   * - registers, window writer
     - 0.456
     - 112
   * - registers, tap store
     - 0.396
     - 97
   * - registers, engine
     - 4.899
     - 7,753 (6,440)
   * - registers, writeback
     - 0.143
     - 49
   * - registers, ring
     - 0.197
     - 193
   * - registers, handoff
     - 0.326
     - 100
   * - registers, reset and handshake synchronizers
     - 0.061
     - 20
   * - registers, SRAM wrappers
     - 0.811
     - 215
   * - registers, other (lockup latches, top level)
     - 0.006
     - 3
   * - logic
     - 0.454
     -
   * - SRAM leakage (typical-only view, an estimate)
     - 0.124
     -
   * - other leakage
     - 0.000
     -
   * - total
     - 17.541
     - 9,083 (6,440)

The 240 ns window after the writeback that run 14 used gives 17.62 mW on the
same layout.

Of the 17.5 mW, 7.8 mW is the clk_sym and clk_dsp trees above the 15 gates
and 8.9 mW is registers that still see every edge, most of them with nothing
to do. Only a few registers have work between bursts:

* clk_ring, all of it. The ring master may capture, shift or update at any
  time, the status synchronizers must hold current values when it captures,
  and the configuration copy answers the engine's request. The ring's
  registers and tree take 0.37 mW, and a live master shifts most of
  the time, so a gate there would save little.
* The reset synchronizers and the reset-state chains of clk_sym and clk_dsp.
  They must follow a reset at any time, and the burst enables below read
  them.
* The three clk_sym/clk_dsp crossings (beat, command and reply), each an
  instance of rft_handoff, all of it: the held word, toggle and live bits,
  the registers that sample them and the stored copy of the toggle. The
  crossing registers hang on the mirrored crossing branches, whose only
  purpose is to clock both ends of every pair alike, and a gate in a branch
  would have to be the same on both sides. A receiver must also follow a
  reset of the other side on the edges where it happens (see the resets
  below), so no part of a handoff is gated. The handoffs hold still between
  bursts, so their edges cost only clock power.
* The burst enables themselves.

Everything else stops. Two gates, instances of the clock gate wrapper
(``rft_clock_gate``) written into the top level, sit at the roots of the
clk_sym and clk_dsp trees, and every other register of those domains hangs
below them, the 15 gates of release 1.1 included. A third gate below the
clk_sym burst gate stops the capture unit through a burst's passes, which
are about 93% of an eight-pass burst, so that the workload's power does not
rise with the added gates and hold buffers:

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - enable
   * - clk_sym burst gate
     - rft_writeback, and the capture gate
     - sym_burst_on or the cap_valid port
   * - capture gate, below the clk_sym burst gate
     - rft_capture
     - the cap_valid port, work left in rft_capture, the burst end, or
       clk_sym or clk_dsp in reset as clk_sym sees it
   * - clk_dsp burst gate
     - the rate buffer's output stage, the clear register, the acknowledge
       synchronizer of the configuration, rft_window_writer, rft_tap_store,
       rft_engine (its eight group gates below it) and the seven SRAM wrappers
       (their gates below them)
     - dsp_burst_on or dsp_hold

sym_burst_on is a clk_sym register that is high while any of these was seen
on one of the last 16 edges: cap_valid, work left in rft_capture (a registered
beat, the settling count, an open window, a carried loss count, a tag waiting
for its launch or spacing, the tag's live flag still low), a burst
(rft_writeback busy), tap_req, tap_ack, and clk_sym or clk_dsp in reset as
clk_sym sees it. The clk_dsp reset is taken from the first stage of its
reset-state chain as well, one edge before the gated registers read the
chain's output, so that they see even a view of a single edge. A canceller may hold tap_ack for any number of cycles, so the
port itself is one of the causes. sym_burst_on launches a crossing, so it has
no reset of its own; its hold count is set by the clk_sym reset, and the
reset-state chain holds it high from the third edge of a reset.

dsp_burst_on takes sym_burst_on flop to flop on every clk_dsp edge (a timed
crossing of the two related clocks). dsp_hold is a clk_dsp register that is
high while any of these was seen on one of the last 16 edges: dsp_burst_on,
the configuration request or its synchronized acknowledge (the handshake must
end while clk_dsp runs, or a stale acknowledge would meet the next request),
and clk_dsp or clk_sym in reset as clk_dsp sees it, the latter again from the
first stage of its chain as well. The clk_dsp reset sets it.

The engine and the tap store need no cause of their own. They work only
while rft_writeback is busy, and every end of a burst that can leave them
working is a reset: a clk_sym reset abandons the burst in any step, and the
clear register, which reads the clk_sym reset from its chain, clears every
clk_dsp unit on the gated edges that the same reset opens, as in release 1.1.

Each gate's enable is a register, or two registers and a port through an OR
gate, and is timed as a clock-gating check at the gate. Both gates stand by
their clock muxes at the top of the trees, about 1 ns after the pin at ss,
and their enable registers about 3.3 ns after it, so the check has
about 9 ns at clk_dsp and 13 ns at clk_sym. cap_valid arrives at most 7.2 ns
after the pin, and at least 2.0 ns after it, so the check of the clk_sym gate
holds on both sides.

The capture gate is placed among the capture registers, below the clk_sym
burst gate and a level of the tree, and its enable is cap_valid and about 30
register bits through a few levels of logic. Its clock comes about 1.9 ns
after the pin at ss, so cap_valid's earliest arrival would miss the hold side
of the check by itself, and hold repair pads that branch. On the release
layout (run 29, read with the timer on the flow's extraction) the check has
+2.47 ns of hold slack at ss, +1.51 ns at tt and +0.97 ns at ff, and +6.32 ns
of setup slack at ss. Sign-off times the check in every corner.

The capture gate's enable is combinational, so the gate passes every edge on
which one of its causes is seen and no other. Each register of rft_capture
changes only on such an edge: valid_q and the symbol count on a beat, the
framing, loss and tag registers while the unit reports work left, the burst
count on the burst end, and the settling count in a reset. The port's copies
of cap_start, cap_err and cap_tx are the exception. They follow the bus on
every edge that the gate passes and hold otherwise, which is harmless, because
they are read only together with valid_q, and valid_q loads on the same edge.

The first beat of an unannounced window. cap_valid opens the clk_sym gate and
the capture gate for the very edge S0 that samples it, so the port registers take the first beat on
S0 as before, and sym_burst_on rises on S0 and keeps the gate open from S1 on.
The beat goes to the beat crossing's held word on S1, as in release 1.1. With
the rising edges aligned every 48 ns, S0 falls at 0, 16 or 32 ns. dsp_burst_on
rises on the first clk_dsp edge after S0 (12, 24 or 36 ns), and the clk_dsp
gate passes every edge after that one (24, 36 or 48 ns). The crossing's
sampled toggle changes on the first clk_dsp edge after S1 (24, 36 or 60 ns),
which is never before the first edge that the gate passes. The registers
behind the gate therefore see every change of the crossing as they would with
a free clock, and rft_window_writer takes the first beat on the same edge as in
release 1.1. The testbench's workload run, whose windows start unannounced,
checks this at the ports (the taps written), and the gate check below checks
the edges.

Each reset alone with the gates closed. rst_sym_n, rst_dsp_n and rst_ring_n
are asserted asynchronously, and every register with an asynchronous reset
clears without an edge. The reset synchronizers, the reset-state chains and
the handoffs run on the free clocks, so they follow a reset exactly as in
release 1.1, however short it is. A gated register that reads the other
domain's reset-state chain (the clear register, the settling count, the
writeback's abandon) first reads it on the edge after the chain's output
changes. Its burst enable has been set one edge earlier from the chain's first
stage, so its gate passes that edge, even when the view lasts a single edge.
Both burst enables stay high for 16 edges after the chains see the release,
and the capture unit is not ready before both domains have settled for 8
edges, within the 16. A clk_ring reset needs no clk_sym or clk_dsp edge. No
clk_sym register reads the ring's reset, the ring clears its own copy of the
tag, and between bursts the configuration request and acknowledge are both
low. The testbench's reset runs (reset_sym, reset_dsp, reset_ring, with a
window or a ring access in the first cycles after the release) cover this at
the ports with the gates open, and the gate runs below with them closed.

In shift, scan_en opens every gate through its test enable, so every scan
flop sees scan_clk. On a capture edge scan_en is 0 and each gate passes the
edge only when its functional enable, itself computed from loaded registers,
is 1. A gate enable stuck at 0 or 1 therefore shows up in the unloaded bits of
the registers behind it. The SRAM gates are the exception, because scan_mode
keeps the macros deselected and no register sits behind those gates. Up to
release 1.2 the test enable was scan_mode, which held every gate open in
capture too (review item C6).

The gate check. ``make bench`` binds a checker into every instance of the
clock gate wrapper, so the check finds the gates from the RTL. The wrapper
states, for each instance, how many cycles after a window's start beat it must
pass its first edge (0 for the clk_sym burst gate, two clk_dsp cycles for the
clk_dsp one) and how many clk_sym cycles after the ack of a burst's last write
it must be closed (64 for the burst gates, whose enables hold for 16 edges
after the last tap transfer, 2 for the capture gate, which needs only the
edge that steps its burst count, and 0 for the others). A canceller may hold
tap_ack after that ack, so the count starts at the last clk_sym edge that
samples tap_ack high, if that comes later. The wrapper also states whether the
gate passes edges in a burst's passes. The capture gate passes none there,
except on the 33 clk_sym edges after a cap_valid beat or a reset: a start beat
in the passes is a window refused and counted lost, and the unit needs the
beat's edge, the edges that count and tag it, the tag's launch up to 16 edges
later and the 16 edges of its spacing. The workload run fails on any edge of
a gate between the close count and the next window's start beat, on a gate
with no edge in the passes or, for the capture gate, with one outside that
tail, and on a gate that opens late for the start beat. The capture gate
hangs below the clk_sym burst gate, so when that one opens late the capture
gate does too, and the check names both.

The gate check sees only edges, so a gate that wrongly blocks an edge of the
capture unit would go unseen where the taps do not show it (a burst count that
does not step, a tag that is never launched). Both testbenches therefore bind
a copy of rft_capture on the free clk_sym into the top, with every input of
the gated unit, and fail on the first edge where the two differ in a
ring-visible output or in a beat sent. ``make bench-gates-bad`` holds three
capture gate mutants to it: burst_end taken out of the enable, the clk_dsp
reset view taken out of it, and the tag terms taken out of the unit's active.
``make clock-gates-bad`` holds the clk_dsp burst gate open, opens the clk_sym
burst gate one edge late, and holds a lane group's gate open, and each must
fail on that gate.

The workload run starts its windows at one or two of the three edge phases,
with the gates open for the second. ``make bench-gates`` (``tb/rft_gates_tb.sv``)
runs the cases with both burst gates closed: a window started at each phase
after 2 us without a burst, short resets of either domain at each phase after
an odd number of words on every crossing, a clk_sym reset in mid-pass, a ring
reset, a canceller that holds tap_ack for 400 cycles, and a refused window,
plain beats and an early start in a burst's passes (run passes_beats, whose
loss count, burst count and tag are read over the ring after the burst), each
burst checked at the tap port and every run under the gate check and the
capture copy. ``make bench-gates-bad`` fails it with the clk_sym burst gate
opened late, the first-stage reset terms taken out, the clk_dsp burst gate
held open, and the three capture gate mutants above.

A cap_valid beat without cap_start between bursts (a lone beat) opens the
clk_sym burst gate and the capture gate on the edge that samples it. The
capture unit takes the beat there and steps its symbol count on the next
edge, and nothing else follows, because no window opens. Counted from the
edge that samples the latest beat, the capture gate may pass edges 0 and 1,
the clk_sym burst gate edges 0 to 17 (its enable holds for 16 edges after
the beat's last cause, valid_q on edge 1), and the clk_dsp burst gate up to 17
clk_dsp periods after clk_sym edge 17 (dsp_burst_on follows sym_burst_on and
dsp_hold holds 16 edges more). The lane group and SRAM gates pass no edge.
The gate check holds each gate to exactly these bounds in the gate
testbench's lone_beats run, which sends single beats and runs of two or three
at each phase, from 3 to 2,002 clk_sym cycles after a burst, and then a burst
whose result is checked. ``make bench-gates-bad`` fails it with the capture
gate held two edges longer, an idle clk_sym hold three edges longer, an SRAM
selected when the clk_dsp gate wakes, and the shortened holds of mutants 1
and 24.

Targets of release 1.2, each measured by ``make power-spell`` at tt against the
baseline on the same spell:

* idle power at most 25% of the baseline's. The table above leaves about
  2.6 mW, 15% of the baseline: the clk_ring tree and registers, the crossing branches and
  registers, the top of the clk_sym and clk_dsp trees above their gates, the
  synchronizers and leakage.
* sign-off's workload power no higher than the baseline's (a goal in
  ``signoff/murter_rft.toml``);
* average power over a 20 ms refresh period, below.

Average power over a refresh period. Sign-off's power check reads the
workload run, which holds one eight-pass burst, one one-pass burst and the
stretch between them, and gives its average power P_w with 5 mW added for each
SRAM. An eight-pass burst lasts T_b = 1.736 ms from its start beat to the ack
of its last write (the power run's figure). We take its energy as P_w x T_b,
and idle power P_i for the rest of the period::

   P_avg = (P_w x T_b + P_i x (20 ms - T_b)) / 20 ms

P_w is the average over the whole workload run: the eight-pass burst, the
240 ns between the bursts and the one-pass burst, with the 5 mW of each SRAM
added over the whole run as sign-off's power check does. It is therefore not
exactly the eight-pass burst's own power, and the SRAM figure adds
35 mW x T_b / 20 ms = 3.04 mW to the average of either release. The formula,
run and figures are the same for both releases, so their comparison holds,
and no limit is set on the average itself.

Main budgets
------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at ss unless noted
   * - clk_sym/clk_dsp crossing, setup
     - 4.0 ns window less 0.48 ns uncertainty, about 0.33 ns of OCV on two
       3.25 ns trees with no shared cells, a 0.1 ns offset, 0.5 ns
       clock-to-output and 0.15 ns setup, which leaves about 2.4 ns for wire
       and one delay cell for hold
   * - clk_sym/clk_dsp crossing, hold at ff
     - aligned edges, so the 0.1 ns offset and the OCV on 1.2 ns trees must
       be covered by the path's own delay
   * - capture inputs
     - 16 + 3.25 - 7.2 - 0.48 leaves about 11.5 ns for setup, and hold needs
       about 1.3 ns of delay at ss because the 2.0 ns minimum is below our
       3.25 ns tree
   * - tap and ring inputs
     - taken at 0 ns minimum, so about 3.3 ns of delay at ss and 1.3 ns at ff
       on each input, inside the 11.5 ns left by setup
   * - tap outputs
     - 16 - 8.0 - 0.48 - 3.41 leaves about 4.1 ns after the launch clock
   * - SRAM read
     - falling edge at 8 ns plus the derated read time, then about 2.4 ns to
       the register beside the macro
   * - lane accumulator loop
     - select, 24-bit add and hold mux in one 12 ns cycle
   * - hold buffers
     - at most 8% of standard-cell area

RTL freeze
----------

The RTL is frozen at commit 0d483d5, after the first full sign-off runs in both
modes at the three corners and the fixes that they and the testbench called
for. From then on an RTL change needs a reason from a report, a review or a
failing test. The RTL changed after the freeze once: the next_step_shift
change of release 1.1 and the mend of fault W8 (interface, Ring segment;
review, W8), written as a patch for the ECO and later applied to the sources.

At the freeze, synthesis at ss gives 28,376 cells, 9,063 of them registers,
and 399,148 um2 of standard cells. With 1,991,769 um2 of SRAM the starting
utilization of 46% gives::

   core area = (399,148 + 1,991,769) / 0.46 = 5.20 mm2
   core      = 2,792 x 1,861 um (1.50:1)

The floorplan script derives this from the netlist and rounds the height to
whole rows of 2.72 um, which gives a core of 2,792.7 x 1,860.5 um and a die of
5,291,852 um2 in run 16, within the 5,300,000 um2 that the specification
allows (physical design note, Outline).

Release 1.4: loss cause
-----------------------

Release 1.4 fills ring bits 67:66 with last_cause, the code of what ended the
last window (interface, Loss cause). The code is decided in rft_capture on the
edge that ends the window, from the same terms that decide the loss, and it
travels with the tag through the same three registers as last_lost:

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - loaded
   * - u_capture.cause_latest[1:0]
     - clk_sym, behind the capture gate
     - with tag_latest, on every window end and window while busy
   * - u_capture.tag_cause[1:0]
     - clk_sym, behind the capture gate
     - with tag_index and tag_lost, at the tag launch
   * - u_ring.tag_copy[34:33]
     - clk_ring
     - with the rest of the copy, when the synchronized tag toggle changes,
       and cleared with it while the clk_sym side is in reset

The segment's capture takes tag_copy[34:33] into SR[67:66]. The launch
register changes on the same clk_sym edge as the rest of the tag and the
toggle, and holds for at least 16 clk_sym cycles after it. The ring copy
loads it only once the toggle has passed the two-flop synchronizer, and the
SDC bounds the path from the launch register to the copy to 16 ns, so the
copy takes it as a qualified crossing like the rest of the tag, and a
capture never mixes the cause of one window with the index or flag of
another.

The base layers of release 1.3 are frozen, so the change is made in metal
only on release 1.3's final layout, with its spare cells. The RTL change is
kept as a patch (eco/rtl.patch) that make applies to a copy of the sources,
so the tree still builds release 1.3, which is the start of the change. The
gate-level change list, the method and the figures are in the physical
design note (Release 1.4 metal-only change).

Release 2.0: the 112-lane grade
-------------------------------

Release 2.0 is a second speed grade of the block for a chip that needs the
eight passes within 1 ms of the burst end. It has 112 lanes and takes one
pair-symbol in every clk_dsp cycle, so a pass streams 4 x 2,048 = 8,192
cycles, and the specification bounds a pass at 8,700 and eight passes with
their writeback at 83,333 cycles. The grade is pin-compatible with the
released block: the same ports, clocks, modes and SRAMs, release 1.4's
function with the loss cause, and release 1.0's outline with every signal pin
at its release 1.0 place. The lane count is chosen when the block is built
(``RFT_LANES``, 112 for the grade and 56 when undefined), and the 56-lane
block stays correct and is still simulated.

Lanes and pipeline
~~~~~~~~~~~~~~~~~~

Each lane holds one tap: lane k takes tap k, so lanes 0 to 63 hold the echo
taps of pair p and lane 64 + 16j + m holds NEXT tap m of pair p + j + 1. The
lanes form 16 groups of seven, and each group has its own clock gate and its
own copy of the control bits and of the residual. The tap select of the
56-lane design disappears. For symbol n of the stream the pipeline runs as
follows, counted in cycles from the cycle that issues the symbol:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0 to 3
     - window read issued, macro read, word registered beside the macro,
       history and error loaded
   * - 4
     - products d(k) x(n-k) registered in every lane
   * - 5 to 8
     - adder tree, four inputs a node (112, 28, 7, 2, 1), a register after
       each level
   * - 9
     - symbol sum with the rounding offset of round_8
   * - 10
     - residual: error minus the rounded sum, saturated to 10 bits, into one
       register
   * - 11
     - the residual copied into the 16 group registers
   * - 12
     - r(n) x(n-k) registered in every lane
   * - 13
     - added into the low 12 bits of the lane's gradient
   * - 14
     - the low half's carry and the product's sign added into the high 12
       bits

The residual reaches the lanes 8 symbols after the history took symbol n, so
the history is 8 symbols deeper than the taps (DELAY 8, against 4 at 56
lanes). The residual step is split from the copy step because the subtract
and saturation alone take most of a cycle at ss, and the copy then drives 16
registers from one. Each group register drives the correlation select of its
seven lanes (12 bits each), so no residual bit has more than 16 loads on one
net. The control bits (load, shift, gradient valid and add) are copied per
group in the same way.

At 56 lanes the accumulator loop is one cycle of a 12-bit carry chain for the
low half, a select of the high half plus zero or plus or minus one, and the
shift, add and hold mux, and the two taps of a lane take it in turn. With one
tap a lane the loop is taken in every cycle. Synthesis of that loop shared the
high half's increment and decrement in one adder behind the low half's carry,
which made a 24-bit chain of 14.2 ns at ideal clocks, 2.9 ns over the cycle.
The grade therefore splits the add: the low half adds the correlation, and
its carry and the correlation's sign are held in a 2-bit register that the
high half adds one cycle later. No carry then crosses all 24 bits in one
cycle, and the drain takes one more cycle so that the last carry lands before
the update reads the gradient.
The engine's switching power during the passes about doubles, because
every lane now works in every cycle.

Tap memory and update
~~~~~~~~~~~~~~~~~~~~~

The tap load and the tap update each took two port cycles a word at 56
lanes, 112 cycles a pair each. The grade uses port 1 of u_tap_sram as a second
read port, with its own clock gate, and port 0 for the other reads and every
write:

.. list-table::
   :header-rows: 1

   * - step
     - port 0
     - port 1
     - cycles a pair
   * - tap load
     - read of the current word w
     - read of the burst-time word c
     - 56, inside the history fill
   * - tap update
     - write of the updated word, 5 cycles after its read
     - read of the current word w
     - 61

The load runs in the first 56 cycles of the stream, and the last change d
reaches its lane in cycle 60, seven cycles before the products of symbol 63,
the first that counts. The load no longer delays the stream. The update
reads one word a cycle and writes it back on the other port 5 cycles later,
so the last write leaves the port before the next pair's load begins. The
other six SRAMs keep port 1 tied inactive.

During the stream every window SRAM is read once every four cycles (one word
holds four symbols), which is 25% of the cycles against 12.5% at 56 lanes.

Where a pass goes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part of a pair's turn
     - 56 lanes (release 1.4)
     - 112 lanes
   * - tap load ahead of the stream
     - 0 (inside the fill)
     - 0 (inside the fill)
   * - stream, 2,048 symbols and the residual's latency
     - 4,104
     - 2,056
   * - drain into the accumulators
     - 2
     - 3
   * - tap update
     - 116
     - 61
   * - a pair
     - 4,222
     - 2,120
   * - a pass of four pairs
     - 16,888
     - 8,480

The 56-lane block built from this tree has the same load and update, so its
pair takes 4,167 cycles. The window's end reaches clk_dsp through the synchronizers and the
configuration handshake, and the engine's done goes back to the writeback in
clk_sym. These add about 20 cycles to a one-pass burst, which the testbench
counts in its pass figure, so we expect about 8,500 cycles against the 8,700
allowed. Eight passes end about 68,000 cycles after the passes start, and the
testbench's figure from the window's end to the first write adds the time that
the tap reads take after the window, about 70,000 against 83,333.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The 112-lane RTL of release 1.4 synthesized to 43,093 cells, 11,472 of them
registers, and 523,188 um2 of standard cells (run 12). The grade's changes add
the residual register and its group copies and the read register of port 1
and take away the load's word register, so we plan on the same size. The
56-lane layout grew from 399,148 um2 at synthesis to 604,774 um2 at sign-off
(scan, taps, clock trees, repair, hold buffers and spares), and the same
factor of 1.52 gives about 795,000 um2 for the grade.

The grade's RTL came out smaller than planned, because with one tap a lane
the tap select and the rotating gradients are gone:

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - cells at synthesis, SRAMs included
     - 43,093
     - 37,391 (run 39)
   * - registers at synthesis
     - 11,472
     - 11,786 (run 39)
   * - standard cells at synthesis
     - 523,188 um2
     - 523,288 um2 (run 39)
   * - standard cells at sign-off
     - about 795,000 um2
     - 747,593 um2 (run 42)
   * - utilization at sign-off
     - about 53.6%
     - 53.8% (run 42)

The outline is release 1.0's core of 2,792.7 x 1,860.5 um (5,195,690 um2),
kept so that the chip's footprint and pins stay, and not sized from the
netlist. The utilization is therefore (523,188 + 1,991,769) / 5,195,690 =
48.4% at the floorplan, against 46.0% at 56 lanes, and about 53.6% at the end.
The SRAMs take 38% of the core, so the standard cells fill about a quarter of
the rows that are left, and the engine band between the SRAM rows, where the
lanes are placed, is the densest part.

The lane groups are placed from the data flow. The window words arrive from
the transmit SRAMs in the north row and the error SRAMs in the south, the
history runs along the band, and the tree's root, the residual register and
the tap store sit at the band's east end beside u_tap_sram, with the group
copies spread along the band near their lanes. The SRAMs stay at their
release 1.0 places unless a placement result gives a reason.

Clock trees and test
~~~~~~~~~~~~~~~~~~~~

The grade adds about 2,400 registers to clk_dsp, 8 lane group gates (16 in
all) and the second clock pin of u_tap_sram behind its own gate. The clk_dsp
tree therefore gains about a third more sinks and may gain one level, which
the delay line after the clock mux, sized from the built tree, takes back to
keep 3.0 to 3.5 ns at ss. The scan flops are stitched into the same 8 chains,
so the longest chain grows from about 1,130 to about 1,450 flops, or 58 us of
shift at 25 MHz.

Static IR drop was 1.36% at 56 lanes. The drop scales with the block's
current, and even twice the whole block's current, more than the engine's
doubled activity can add, would give about 2.7%, within the 3% per rail.
