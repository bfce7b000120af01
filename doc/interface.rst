Murter-RFT interface
====================

This is what an integrator and a testbench see of ``murter_rft``: its ports,
the capture framing, the tap port handshake, the register ring and the outcome
of every reset and collision. Everything inside the block that is not visible
here is free to change.

The text describes release 2.1, which comes in two speed grades with the same
ports: the 56-lane block of release 1.4, and the 112-lane grade, which runs
its passes in half the time. Only the cycle figures under Burst (Throughput)
differ between them, apart from two reset cases that release 2.1 mends and
release 1.4 and earlier do not (Window start, Withdrawn transfer). Release
1.1 added one ring field, next_step_shift, which gives the NEXT taps a step
size of their own, and release 1.4 adds last_cause, which says what ended the
last window. Releases 1.2 and 1.3 change no function at the ports. Every place
that an older release differs is marked, and Release 1.0 compatibility and
Release 1.3 compatibility below say what a ring master sees of each.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_dsp
     - in
     - 1
     -
     - 83.33 MHz engine clock, synchronous to clk_sym (edges aligned every 48 ns)
   * - clk_sym
     - in
     - 1
     -
     - 62.5 MHz symbol clock of capture, tap port and status counters
   * - clk_ring
     - in
     - 1
     -
     - 20 MHz ring clock, asynchronous to the other two. In functional
       operation it runs without stopping, at a period of 50 to 60 ns and any
       phase
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz test clock, used only while scan_mode is 1
   * - rst_sym_n, rst_dsp_n, rst_ring_n
     - in
     - 1 each
     - async
     - active-low reset of the clk_sym, clk_dsp and clk_ring logic
   * - cap_valid
     - in
     - 1
     - clk_sym
     - a beat is on the bus
   * - cap_start
     - in
     - 1
     - clk_sym
     - this beat is the first of a window (ignored while cap_valid is 0)
   * - cap_err
     - in
     - 64
     - clk_sym
     - slicer error, two symbols of each pair
   * - cap_tx
     - in
     - 24
     - clk_sym
     - transmitted PAM5 symbols, two of each pair
   * - tap_req
     - out
     - 1
     - clk_sym
     - tap transfer request
   * - tap_we
     - out
     - 1
     - clk_sym
     - 1 for a write, 0 for a read
   * - tap_addr
     - out
     - 9
     - clk_sym
     - {pair[1:0], tap[6:0]}
   * - tap_wdata
     - out
     - 16
     - clk_sym
     - tap value of a write, 0 on a read
   * - tap_ack
     - in
     - 1
     - clk_sym
     - transfer acknowledge from the canceller
   * - tap_rdata
     - in
     - 16
     - clk_sym
     - tap value of a read, valid while tap_ack is 1
   * - ring_in_ctrl, ring_in_data
     - in
     - 2, 1
     - clk_ring
     - ring command and serial data from the previous segment
   * - ring_out_ctrl, ring_out_data
     - out
     - 2, 1
     - clk_ring
     - the same, one clk_ring cycle later, to the next segment
   * - scan_mode
     - in
     - 1
     - static
     - 0 in functional operation, 1 for scan shift
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable of the scan chains and test enable of every clock gate
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     - scan chain data

Every input is sampled by a register on the rising edge of its clock, and
every output comes straight from a register clocked by the rising edge. In
functional operation scan_mode and scan_en are 0.

Numbers are two's complement throughout. A symbol value x is 3 bits, with
-2 to +2 valid. The codes 3, -3 and -4 are invalid, and the engine takes an
invalid symbol as 0.

Capture bus
-----------

A beat is a clk_sym cycle with cap_valid at 1. Each beat carries two
consecutive symbols of each of the four pairs. For pair p (0 to 3) and
symbol s (0 is the earlier, 1 the later):

* error: ``cap_err[16p+8s+7 : 16p+8s]``
* transmit symbol: ``cap_tx[6p+3s+2 : 6p+3s]``

A window is 1,024 beats, which is 2,048 symbols of each pair. Symbol n of the
window (0 to 2047) comes from beat n/2 with s = n mod 2. We write e_p(n) and
x_p(n) for its error and transmit symbol.

Symbol index
  A 32-bit count of symbols (per pair) seen on the bus. It increases by 2 on
  every beat, whether or not a window is open, wraps at 2^32, and is cleared by
  rst_sym_n. Beats in the first 3 clk_sym cycles after rst_sym_n rises may go
  uncounted, because the count starts when the reset synchronizer releases.

Window start
  A beat with cap_start at 1, while the block is idle and ready, opens a
  window. The window's start index is the symbol index before that beat, so the
  first window after reset that begins on the first beat has start index 0.
  Beats without cap_start outside a window are ignored, except for the index.

  A cap_start beat that would open a window and is sampled on the reset edge
  of rst_dsp_n (Window end) or on an earlier edge opens it, and the reset then
  ends it as lost with cause 00: lost_count counts it and the tag shows the
  beat's start index, 1 and 00. No tap is written for it. From the edge after
  the reset edge the block is not ready, and a cap_start is ignored until it
  is ready again after the release (Resets). Release 2.0 and earlier,
  including the 56-lane block of release 1.4, miss this loss after a rst_dsp_n
  pulse shorter than a clk_dsp cycle: a window opened by a start beat on the
  reset edge then runs its burst in full and is counted complete.

Window end
  The window is complete at its 1,024th beat. It is lost, and ends at once,
  when any of these comes first:

  * a clk_sym cycle inside the window with cap_valid at 0 (a gap always means
    lost symbols, since the bus runs at the full symbol rate),
  * a beat inside the window with cap_start at 1 (an early start),
  * rst_dsp_n asserted while the window is open.

  We call the first clk_sym edge on which the clk_sym side sees rst_dsp_n
  asserted the reset edge (Loss cause, code 00). A window whose 1,024th beat
  is sampled before the reset edge is complete: it is counted in window_count
  and tagged with last_lost 0 and last_cause 00. The reset then abandons its
  burst, so no pass runs, no tap is written and burst_count keeps its value.
  A 1,024th beat sampled on the reset edge or later belongs to a window lost
  with cause 00.

Window while busy
  A cap_start beat while the block is busy (from the window start to the end of
  its burst, or of an abandoned burst's last transfer, see Burst) is a lost
  window at once. It is not stored, and it does
  not disturb the burst in progress. An early start is therefore counted as two
  lost windows: the one it cuts short and its own.

Window tag
  Every window that ends, complete or lost, leaves a tag of its start index and
  a loss flag (1 for lost), readable on the ring as last_start_index and
  last_lost. This follows the capture of the MAX2771 processor-free raw
  Ethernet recorder (README, section "What is generic and what is
  board-specific?"), which gives every captured word an index and counts
  loss. The counters window_count and lost_count count complete and lost
  windows. From release 1.4 the tag also carries last_cause, which says what
  ended the window (Loss cause).

Loss cause
  last_cause is read together with last_lost. A complete window leaves
  last_lost 0 and last_cause 00. A lost window leaves last_lost 1 and one of
  these codes:

  .. list-table::
     :header-rows: 1
     :widths: 10 90

     * - code
       - the window was lost by
     * - 00
       - rst_dsp_n. The clk_sym side learns of the reset through a
         synchronizer, so the window ends on the first clk_sym edge that sees
         it, within 3 clk_sym cycles after rst_dsp_n falls. A gap or an early
         start on an edge before that one ends the window with its own code,
         so a gap in those 3 cycles may show 00 or 01.
     * - 01
       - a gap
     * - 10
       - an early start, a beat with cap_start at 1 inside the window
     * - 11
       - a window while busy, a cap_start beat outside any window while the
         block is busy with a burst

  An early start ends two windows on one edge, the open one and its own, and
  the tag shows the later one: start index the symbol index before the
  beat, last_lost 1 and last_cause 10. For example, a window opened at index
  100 and cut short by a cap_start beat at index 500 leaves the tag 500, 1,
  10, and the window at 100 is counted but never shown. lost_count steps at
  most once per clk_sym edge, so the second of two windows lost on one edge
  is counted on the next edge. A window while busy that comes outside a
  window shows 11, so the two can be told apart on the tag that the ring
  reads. Where causes meet on one edge, a cap_start beat that is taken as a
  window while busy decides the tag (10 if a window was open on that edge,
  11 otherwise). Without one, the open window's cause is 00 if the clk_sym
  side sees rst_dsp_n asserted, else 01 if cap_valid is 0, else 10.

A cap_start while the block is not ready (during and just after a reset, see
Resets) is ignored. It opens no window and is not counted. For rst_dsp_n, not
ready begins on the clk_sym edge after the reset edge.

Burst
-----

A burst is what follows a window start. Its steps, in this order, are:

1. Tap read. From the window start the block reads all 448 taps of the
   cancellers over the tap port, in order of address: pair 0 taps 0 to 111,
   then pairs 1, 2 and 3. These are the burst-time taps c, and also the
   starting value of the current taps w.
2. Window capture, at the same time as step 1, into the window SRAMs.
3. Passes, once the window is complete and all 448 reads have been answered.
   The engine runs pass_count passes (the value taken for this burst, see
   Ring). Each pass works on pairs 0, 1, 2 and 3 in this order, and each pair's
   taps are updated at the end of its own turn, as defined in Engine.
4. Writeback of all 448 current taps w, in the same address order as the
   reads, each written once, changed or not.

The burst ends when tap_ack is sampled high for the last write, and
burst_count then increases by 1. If the window is lost, the burst is abandoned:
the tap transfer in progress completes normally, the passes do not run and no
tap is written. A read request can still rise on the clk_sym edge that samples
the gap or the early cap_start, because that edge registers the port, but no
request rises on a later edge. With pass_count 0 the writeback
writes back the burst-time taps unchanged.

The block is busy from the window start until the burst ends. An abandoned
burst keeps the block busy until its last tap transfer is over: the block is
free again on the first clk_sym edge after the abandoning edge on which
tap_req is low and tap_ack is sampled low. A cap_start sampled on that edge or
earlier is a window while busy (cause 11), and one sampled on a later edge is
taken and its burst runs in full. For example, with a read in flight whose
tap_ack is sampled high 4 edges after a gap, tap_req falls on the next edge,
and a canceller that lowers tap_ack at once is sampled low 7 edges after the
gap, so a cap_start from the eighth edge on opens a window. A canceller that
holds tap_ack high keeps the block busy as long. After a burst that ends
normally, a cap_start at least 16 clk_sym cycles after the end is taken, and
one before tap_ack rises for the last write is a window while busy.

The three rules above for the reset edge and for the end of an abandoned
burst are stated from release 2.0 on. Release 1.4 behaves the same, and its
text left them open.

Throughput. Every pass runs the same fixed schedule, whose length depends on
the grade:

.. list-table::
   :header-rows: 1

   * - grade
     - symbols a cycle
     - a pass, at most
     - the default eight passes end within
   * - 56 lanes (release 1.4)
     - one pair-symbol every two clk_dsp cycles
     - 17,400 clk_dsp cycles
     - 2 ms of the burst end
   * - 112 lanes
     - one pair-symbol every clk_dsp cycle
     - 8,700 clk_dsp cycles
     - 1 ms of the burst end

From the window's last beat, or from the ack of the last tap read if that is
later, to the first write request, the block takes at most the pass figure
times pass_count plus 500 clk_dsp cycles. The 112-lane grade differs from the
56-lane block in no other figure at the ports: the tap port, the ring and the
capture bus run exactly as above, and a burst's taps and status are the same
bit for bit.

Tap port
--------

The tap port moves one 16-bit tap per transfer with a four-phase handshake,
all on clk_sym.

1. The block raises tap_req with tap_we, tap_addr and tap_wdata valid. It does
   so only while it samples tap_ack low.
2. tap_we, tap_addr and tap_wdata stay unchanged while tap_req is high.
3. The canceller raises tap_ack when it has done the transfer. On a read,
   tap_rdata must be the tap at tap_addr while tap_ack is high.
4. The block samples tap_ack high, takes tap_rdata on that edge, and lowers
   tap_req at the next edge.
5. The canceller lowers tap_ack. The next request waits until the block
   samples tap_ack low.

The canceller may answer after any number of cycles. Within a burst, every
request except the first write rises at most 8 clk_sym cycles after it is due.
A request is due once the start beat has been sampled, or once tap_ack of the
previous transfer has been sampled low. Addresses with tap[6:0]
above 111 are never used. tap_wdata is 0 during reads. A transfer takes at
least four clk_sym cycles, so the 448 reads or writes take at least 28.7 us.

A tap_ack that rises while tap_req is low is ignored, apart from delaying the
next request until it falls. The block decides to raise tap_req from the value
of tap_ack that it sampled on the previous edge, so tap_req can rise on the
edge that first samples a spurious tap_ack high. That acknowledge belongs to
no transfer: tap_req then stays high until the block has sampled tap_ack low
and high again.

Tap numbering
  For pair p, taps 0 to 63 are the echo canceller and multiply x_p(n - k) for
  tap k. Taps 64 + 16j + m (j = 0, 1, 2 and m = 0 to 15) are the NEXT canceller
  from pair q = (p + 1 + j) mod 4, and multiply x_q(n - m).

Engine
------

The arithmetic is exact in integers, and the RTL must give the same bits.
round_k(v) is floor((v + 2^(k-1)) / 2^k) for k at least 1 and v itself for
k = 0. sat_b(v) clamps v to the b-bit two's complement range.

For each pass, for each pair p in order 0, 1, 2, 3:

1. d(t) = w(t) - c(t) for the 112 taps t of pair p, exact (17 bits).
2. For n = 63 to 2047, with x(t, n) the symbol that tap t multiplies (Tap
   numbering):

   * S(n) = sum over t of d(t) x(t, n), exact,
   * r(n) = sat_10(e_p(n) - round_8(S(n))).

3. g(t) = sum over n = 63 to 2047 of r(n) x(t, n). It fits 24 bits, since
   the magnitude of r x is at most 1,024 over 1,985 symbols.
4. w(t) = sat_16(w(t) + round_s(g(t))), where s is the step of tap t taken
   for the burst. The echo taps (t = 0 to 63) take step_shift. The NEXT taps
   (t = 64 to 111) take next_step_shift where it is not 0, and step_shift
   where it is 0. Release 1.0 takes step_shift for all 112 taps.

Symbols 0 to 62 of each pair only fill the transmit history. The residual
uses the taps that were current when the pair's turn began, so an update of
pair p affects pair p only from the next pass on.

Ring segment
------------

The block is one segment of a daisy-chained register ring on clk_ring. The
segment has a 72-bit shift register SR. ring_in_ctrl commands are:

.. list-table::
   :header-rows: 1

   * - code
     - command
     - action at the clk_ring edge
   * - 00
     - idle
     - nothing
   * - 01
     - capture
     - SR takes the readable value of every field below
   * - 10
     - shift
     - SR takes {ring_in_data, SR[71:1]}
   * - 11
     - update
     - step_shift, pass_count and next_step_shift take SR[3:0], SR[7:4]
       and SR[71:68] (release 1.0: step_shift and pass_count only)

ring_out_ctrl is ring_in_ctrl one clk_ring cycle later, and ring_out_data is
SR[0] one clk_ring cycle later (a register that follows SR[0] on every edge).
A shift therefore passes the bit that left SR to the next segment on its own
shift edge, and 72 shifts move the whole segment, least significant bit first
out and first in.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 3:0
     - step_shift
     - read, update
     - 8
     - s of the tap update
   * - 7:4
     - pass_count
     - read, update
     - 8
     - passes per burst, 0 to 15
   * - 15:8
     - window_count
     - read
     - 0
     - complete windows, 8-bit Gray code
   * - 23:16
     - lost_count
     - read
     - 0
     - lost windows, 8-bit Gray code
   * - 31:24
     - burst_count
     - read
     - 0
     - bursts that ended with their writeback, 8-bit Gray code
   * - 63:32
     - last_start_index
     - read
     - 0
     - start index of the last window that ended
   * - 64
     - last_lost
     - read
     - 0
     - loss flag of that window
   * - 65
     - busy
     - read
     - 0
     - a burst is in progress, or an abandoned burst's last tap transfer has
       not yet ended
   * - 67:66
     - last_cause
     - read
     - 0
     - cause of that window's end, see Loss cause (release 1.4; release 1.3
       reads 0)
   * - 71:68
     - next_step_shift
     - read, update
     - 0
     - s of the NEXT taps, 0 for step_shift (release 1.1; release 1.0 reads
       0 and ignores the update)

The counters count in Gray code in clk_sym and wrap at 256. A captured field
shows its clk_sym value of two to four clk_ring cycles before the capture.
The tag fields (last_start_index, last_lost and last_cause) change together,
within 10 clk_ring cycles after the window ends. The tag is sent to the ring at most once every 16 clk_sym cycles, so when
several windows end close together (an early start, windows while busy) only
the last one's tag may be seen.

Configuration in force
  Each burst takes step_shift, pass_count and next_step_shift once, at its
  start, and holds them to its end. The three values taken are one
  configuration, the values that the fields hold before one of the first 8
  clk_ring edges after the clk_sym edge that samples the start beat, so a
  burst never mixes fields of two updates. An update on one of those edges
  applies to this burst or the next. A later update applies to the next
  burst. An update is never lost.

Release 1.0 compatibility
  next_step_shift is 0 from reset, and an update takes it from SR[71:68]. A
  ring master that keeps bits 71:68 at 0 in every update (for example one that
  shifts in the captured value, or zeros, there) therefore sees release 1.1
  behave exactly as release 1.0 at every port: the same tap transfers with the
  same values, the same ring data, and the same timing to the clock cycle.
  The one exception is a burst whose first tap read is answered after its
  window has completed, which release 1.0 gets wrong (see the release notes)
  and release 1.1 handles as Burst says. Release 1.0 ignored bits 71:68 in an
  update, so a 1.0 ring master that shifts other data through them is not
  covered: on release 1.1 that data becomes a NEXT step.

Release 1.3 compatibility
  Release 1.3 reads bits 67:66 as 0 and is the same at every other port and
  ring field. A ring master of release 1.3 therefore sees release 1.4 differ
  only in bits 67:66, and only after a lost window, since a complete window
  leaves 00 there. An update ignores bits 67:66 in both releases.

Resets
------

Each reset port is asserted asynchronously and released through a
synchronizer in its own domain. Any of them may be asserted alone, at any time,
and must be held low for at least four cycles of its own clock. A shorter
pulse still resets its domain, and the block then runs on as after a full
reset, with one difference: after a rst_dsp_n pulse shorter than about 30 ns
the clk_sym side may not yet see the reset on the first two clk_sym edges after
the release, so a cap_start sampled there can open a window, which is then
counted lost.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - effect while asserted
     - after release
   * - rst_sym_n
     - Capture and tap port stop. A window in progress is dropped without a
       tag. A burst in progress is abandoned, in any step. A tap transfer in
       progress is withdrawn (below). window_count, lost_count, burst_count,
       the tag and the symbol index are cleared.
     - Not ready for at least 4 clk_sym cycles. Ready after at most 20 cycles.
       If the canceller still holds tap_ack of the withdrawn transfer, a
       cap_start is taken, and its first read waits until tap_ack is sampled
       low.
   * - rst_dsp_n
     - A window in progress is lost (counted, tag with last_lost = 1 and
       last_cause = 00, unless a cap_start beat on the edge that ends it is
       taken as a window while busy, see Loss cause). A
       burst in progress is abandoned, in any step. A tap transfer in progress
       is withdrawn. The clk_sym counters keep their values.
     - As for rst_sym_n, counted in clk_sym cycles from the release, except
       that while the canceller still holds tap_ack of the withdrawn transfer
       the block stays busy, so a cap_start is a window while busy (cause 11)
       until tap_ack is sampled low.
   * - rst_ring_n
     - step_shift, pass_count and next_step_shift return to 8, 8 and 0, and
       SR to 0. Commands are ignored.
       ring_out_ctrl and ring_out_data change only on clk_ring edges: from the
       third edge after rst_ring_n falls they are idle and 0. A burst in
       progress continues with the configuration it has taken; a burst that
       is waiting for its configuration waits for the ring to leave reset.
     - Commands are ignored, and not passed on, for at least 3 and at most 6
       clk_ring cycles, and ring_out_ctrl and ring_out_data stay idle and 0
       until commands are taken again. The last window's tag reads 0 until the
       next window ends, and a window that ends before the ring takes commands
       again may or may not be shown. The counters show their clk_sym values
       again within 4 cycles.

Ready means that a cap_start is taken while the block is idle, so a cap_start
in the first cycle after a release is ignored.

Withdrawn transfer
  When rst_sym_n is asserted during a transfer, tap_req falls with the reset
  itself, not on a clock edge. When rst_dsp_n is asserted, tap_req falls at a
  clk_sym edge within 4 cycles after the reset falls. tap_we, tap_addr and
  tap_wdata keep their values on every edge on which tap_req can be sampled
  high, and are cleared to 0 at a later edge. A canceller that samples tap_req
  high therefore always sees the transfer's own address, data and direction,
  and a withdrawn write may or may not have been done. A canceller that runs
  on through rst_sym_n must take tap_req falling close to its sampling edge,
  as for any asynchronous reset. The next request waits for tap_ack low as
  usual. The clk_sym side learns of rst_dsp_n through a synchronizer, so a
  request can still rise in the first 3 clk_sym cycles after rst_dsp_n falls.
  It is then withdrawn in the same way. Outside a transfer, tap_req stays low
  in reset, from power-up on. In release 2.0 and earlier, including the
  56-lane block of release 1.4, tap_req falls on an edge for rst_sym_n as
  well, and in about half of the power-up states it shows its power-up value,
  read or write with any address and data, on the first one or two clk_sym
  edges while rst_sym_n is asserted.

No reset produces a tap write that is not the write of a burst's writeback
with its own address and value.

Shared resources and collisions
-------------------------------

* Tap SRAM. The burst-time taps, the engine and the writeback use it in
  turn, in the burst's fixed order, so no requests meet. From release 2.0
  the engine reads on the second port while it writes on the first, but
  never the word that it writes in that cycle.
* Window SRAMs. A window is written only while the block is not running
  passes on the previous one, because a window while busy is not stored.
* Ring update and the configuration taken by a burst: see Configuration in
  force. Neither waits for the other, and no update is dropped.
* Ring capture and a counter or tag change: the capture shows the old or the
  new value, never a mix of the tag fields, and a Gray counter at most one step
  old.

Scan mode
---------

With scan_mode at 1, scan_clk clocks every register through the clock muxes,
the reset synchronizers are bypassed so that the reset ports hold the
registers, and the SRAMs are deselected. scan_en selects shift, and it is also
the test enable of every clock gate. With scan_en at 1 every gate is open, so
the chains shift through every register. With scan_en at 0 (capture) each gate
passes the capture edge only when its functional enable is 1, so a pattern
sees a stuck enable in the registers behind the gate. scan_en keeps the shift
budget of 8 to 16 ns after the scan_clk edge, because each gate samples its
enables for the next rising edge of scan_clk, and the gates' hold timing
rests on the 8 ns. The eight chains run from scan_in[i] to scan_out[i]. In the RTL the
chains are not stitched and scan_out is 0.
