Integration notes
=================

``murter_rft`` is a flat sky130hd block of 2,812.8 x 1,881.4 um with seven
512 x 32 SRAMs. It takes two synchronous clocks from the PHY's PLL, a ring
clock and a scan clock, has one reset for each functional clock and eight scan
chains. These notes give what the chip team needs to place, feed and time the
block. Port behaviour is in the interface specification, and the views that go
with the block are in the hand-off document.

Figures are from run 16, the release layout that ``make signoff`` built from a
clean checkout of commit 6ad3aee, with its sign-off reports and the project's
checks, unless a line says otherwise. Releases 1.1 and 1.2 have sections of
their own at the end, with the figures in which they differ.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - waveform at the pin
     - source
     - relation
   * - clk_dsp
     - 12.0 ns (83.33 MHz)
     - rises at 0, falls at 8 ns
     - 250 MHz PLL divided by 3
     - synchronous to clk_sym
   * - clk_sym
     - 16.0 ns (62.5 MHz)
     - rises at 0, falls at 8 ns
     - the same PLL divided by 4
     - rising edges aligned with clk_dsp every 48 ns
   * - clk_ring
     - 50.0 to 60.0 ns (20 to 16.7 MHz), never stopped
     - any
     - ring master
     - asynchronous to both
   * - scan_clk
     - 40.0 ns (25 MHz)
     - rises at 0, falls at 20 ns
     - tester
     - used only with scan_mode at 1

Paths between clk_sym and clk_dsp are timed as synchronous paths and are not
synchronized. The narrowest setup window is 4 ns (a clk_dsp edge at 12 ns to
the clk_sym edge at 16 ns), and hold is checked on the aligned edge. The SDC
takes the two pins as aligned, so any skew between them at the block pins comes
straight out of the crossing slack. Run 16 leaves 0.878 ns of setup at ss and
0.165 ns of hold at ff on the crossings (the hold table of the hand-off
document), and its worst crossing pair is clocked -0.027 ns apart at ss, within
the plan's 0.1 ns (``make clock-report``). The two clock pins stand 2.8 um
apart at the middle of the south edge, and the nets should be routed to them as
a matched pair from the divider.

clk_dsp is timed with its falling edge 8 ns after the rising edge, which is the
longer phase of a divide-by-3. The SRAM reads start at that edge, so at the
block pin the falling edge must come no later than 8 ns after the rising edge.

In functional operation clk_ring runs without stopping, at a period of 50 to
60 ns and any phase. The window tag is launched at most once every 16 clk_sym
cycles (256 ns) together with a toggle, and the ring loads it on the third or
fourth clk_ring edge after the toggle changes, over a path bounded to 16 ns. A
stopped or slower ring can miss a toggle change and keep an older tag, or load
while the next tag is launched and mix the fields of two. scan_clk should be
held low in functional operation.

The clock selection at the root of each tree is a plain mux cell. scan_mode
must therefore change only while clk_sym, clk_dsp, clk_ring and scan_clk are
stopped low, otherwise a tree can see a short pulse.

Insertion delay
~~~~~~~~~~~~~~~

The block's trees for clk_sym and clk_dsp reach their registers 3.0 to 3.5 ns
after the block pin at ss, so that they line up with the neighbours' 3.2 ns
trees. The chip should deliver each edge to the block pin at the same time as
to the neighbours' clock pins. clk_ring gets the same delay, because all three
trees meet under scan_clk in shift. The figures below are the clock report's,
without the OCV derates, and count the seven SRAM clock pins with clk_dsp.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - ss min to max (mean)
     - tt mean
     - ff mean
   * - clk_sym
     - 466
     - 3.205 to 3.380 ns (3.324)
     - 1.842 ns
     - 1.232 ns
   * - clk_dsp
     - 8,417
     - 3.157 to 3.467 ns (3.332)
     - 1.827 ns
     - 1.226 ns
   * - clk_ring
     - 187
     - 3.188 to 3.330 ns (3.321)
     - 1.860 ns
     - 1.257 ns
   * - scan_clk, shift
     - 9,070
     - 3.839 to 4.149 ns (4.013)
     - 2.200 ns
     - 1.473 ns

The neighbours' 3.2 ns is a figure at ss. At tt and ff the block's trees should
be compared with the neighbours' own trees at those corners. Sign-off's clock
check of run 16 gives a clock slew of 110 ps at tt (at most 150 ps), and the
registers at the clk_sym ports lie within 0.054 ns of each other at ss (at
most 0.5 ns).

Port budgets
------------

In functional mode every port budget is referred to the clock at the block
pin. An input delay of 7.2 ns means that the data reaches the block pin at most
7.2 ns after the clock edge reaches the block's own clock pin. An output delay
of 8.0 ns means that the receiver needs the data 8.0 ns before the next edge at
that pin, and -0.3 ns that it needs it held 0.3 ns after the edge. The block's
own tree delay is timed inside the block and needs no allowance from the chip.
Inputs are taken as driven by a
sky130_fd_sc_hd__buf_4, and outputs as loaded with 15 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay min / max (ns)
     - output delay min / max (ns)
     - worst setup / hold slack (ns)
   * - cap_valid, cap_start, cap_err, cap_tx
     - clk_sym
     - 2.0 / 7.2
     -
     - 7.134 / 1.411
   * - tap_ack, tap_rdata
     - clk_sym
     - 0.0 / 7.2
     -
     - 4.276 / 0.601
   * - tap_req, tap_we, tap_addr, tap_wdata
     - clk_sym
     -
     - -0.3 / 8.0
     - 1.697 / 1.295
   * - ring_in_ctrl, ring_in_data
     - clk_ring
     - 0.0 / 20.0
     -
     - 17.059 / 0.622
   * - ring_out_ctrl, ring_out_data
     - clk_ring
     -
     - 0.0 / 20.0
     - 23.540 / 1.559
   * - scan_in
     - clk_dsp, bounded to 12 ns
     - 0.0 / 0.0
     -
     - 4.544 / 0.337
   * - scan_out
     - bounded to 12 ns, no hold
     -
     -
     - 8.538 / not timed

Slacks are sign-off's worst over the three corners in func mode, setup at ss
and hold at ss or ff. Over both modes and all paths, sign-off's worst slacks of
run 16 are +0.808 ns for setup (func, ss) and +0.151 ns for hold (ff). The
reset ports are asynchronous and have no budget against a clock.

In shift mode the tester changes scan_en, scan_in and every functional input
8 to 16 ns (20 to 40% of scan_clk) after the edge and strobes the outputs 16 ns
before the next edge. These budgets count from the mean arrival of scan_clk at
the registers, as ``constraints/clock_reference.tcl`` states them, which is
about 4.0 ns after the pin at ss, 2.2 ns at tt and 1.5 ns at ff (the scan_clk
row above). A tester program that counts from the scan_clk pin must add that
arrival. The worst shift slacks at the ports are 7.772 ns for setup
(ring_in_ctrl at ss) and 0.371 ns for hold (scan_out at ff).

Resets
------

rst_sym_n, rst_dsp_n and rst_ring_n are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain. Each one may be
asserted alone at any time, and they may be released in any order. The chip
must hold a reset low for at least four cycles of the reset's own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - while asserted
     - after release
   * - rst_sym_n
     - Capture and the tap port stop. A window in progress is dropped without
       a tag, a burst in progress is abandoned and a tap transfer is
       withdrawn. The status counters, the tag and the symbol index are
       cleared.
     - A window is taken at most 20 clk_sym cycles after the later of the
       rst_sym_n and rst_dsp_n releases.
   * - rst_dsp_n
     - A window in progress is counted as lost, a burst in progress is
       abandoned and a tap transfer is withdrawn. The counters keep their
       values.
     - As for rst_sym_n.
   * - rst_ring_n
     - step_shift and pass_count return to 8. Ring commands are ignored, and
       from the third clk_ring edge ring_out_ctrl and ring_out_data are idle
       and 0. A running burst keeps its configuration, and a burst that waits
       for one waits for the ring.
     - Commands are ignored, and not passed on, for 3 to 6 clk_ring cycles.

A withdrawn transfer lowers tap_req, at once for rst_sym_n and within 4
clk_sym cycles for rst_dsp_n, and keeps the address, data and direction until
a later edge, so a canceller never samples a request with a partly cleared
address. A withdrawn write may or may not have been done. No reset causes a
tap write other than the writeback of a burst, and tap_req is low from the
assertion of rst_sym_n on, power-up included.

At power-up we suggest asserting all three resets, starting the clocks, and
releasing rst_ring_n first, so that the ring master can program step_shift and
pass_count before the first window. Any other order works, and a burst that
starts before the ring is out of reset waits for it. ring_out_ctrl and
ring_out_data change only on clk_ring edges, so on the first two edges after
power-up they show the flops' power-up state. The next ring segment should
therefore be held in reset then as well.

In shift mode the synchronizers are bypassed, so the reset ports reach the
registers directly. The tester must hold them high while shifting.

Scan
----

scan_mode is static. It is 0 in functional operation and 1 for scan, and it is
a constant in the timing of both modes, so no path from it is timed. With
scan_mode at 1, scan_clk drives all three trees, the reset synchronizers are
bypassed and the SRAMs are deselected. scan_en selects shift and is also the
test enable of every clock gate. It is held at 0 in functional mode and timed
against scan_clk in shift, through a tree of 385 buffers (run 16; the gates'
test enables join it from release 1.3). Placement puts them in as buf_8 cells, and the
repairs of the clock-tree and global-routing stages resize most of them: on
run 16, 57 are still buf_8 and 310 are buf_2.

.. list-table::
   :header-rows: 1

   * - chains
     - from, to
     - flops each
     - lockup latches
   * - 0 to 7
     - scan_in[i] to scan_out[i]
     - 1,106 (8,848 in all)
     - two dlxtn_1 on chain 0, where it passes from the clk_ring tree to
       clk_sym and from clk_sym to clk_dsp

Every flop is on a chain except the 215 flops of the SRAM wrappers, whose read
registers would capture a deselected macro. No chain ends on the first stage of
a synchronizer. The final netlist of run 16 shifts bit exact on all eight
chains in simulation (``make scan-shift``, without timing). No test patterns
were generated and fault coverage was not measured.

Since release 1.3 a clock gate is open only while scan_en is 1. On a capture
edge (scan_mode 1, scan_en 0) each gate passes the edge only when its own
enable is 1, so the chip's patterns see the gate enables: an enable stuck at 0
leaves the registers behind the gate holding their loaded bits, and one stuck
at 1 lets them capture when they should hold. This covers the two burst gates,
the capture gate and the eight lane group gates. The seven SRAM gates clock
only their macros, which scan_mode keeps deselected, so no pattern sees them.
scan_en keeps the shift budget of 8 to 16 ns after the scan_clk edge (see
Port budgets), which the timing of every gate's test enable rests on, because
each gate samples its enables for the next rising edge of scan_clk.
``make scan-capture`` shows this on the final netlist in simulation: each gate
set to 0 and to 1 from the chains, and every register behind it compared after
one capture edge (the project checks, Scan capture). A pattern set for the
chip's tester still has to be generated.

Power
-----

The block has VPWR and VGND only. The grid is fed where the chip's grid meets
it, at the ends of the met5 straps on the west and east edges. Each rail has 19
horizontal met5 straps, 1.6 um wide at a 100 um pitch, and so 38 feed points.
VPWR straps are centred at y = 38.27 + 100k um and VGND straps at
y = 34.87 + 100k um (k = 0 to 18), and each ends at x = 0 to 1.6 um and
x = 2,811.2 to 2,812.8 um.

Static IR drop must stay within 3% of the supply on each rail. This is the
block's share of the chip's drop, with ideal supplies at all 38 points, and the
chip's own grid drop adds to it.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - limit
   * - VPWR
     - 24.2 mV (1.34%)
     - 3%
   * - VGND
     - 22.4 mV (1.24%)
     - 3%

The drop was computed at the workload's power of 118.4 mW at tt, with 5 mW
assumed for each SRAM. A chip grid that
meets only one edge, or only some of the straps, was not analysed.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um)
     - layer
   * - west
     - cap_err
     - y = 776.9 to 862.6
     - met3
   * - west
     - cap_valid, cap_tx, cap_start
     - y = 1,338.6 to 1,372.6
     - met3
   * - east
     - tap_we, tap_wdata, tap_req, tap_rdata, tap_ack, tap_addr
     - y = 1,314.1 to 1,372.6
     - met3
   * - north
     - ring_in_data, ring_in_ctrl, ring_out_data, ring_out_ctrl
     - x = 2,021.9 to 2,038.5
     - met2
   * - south
     - scan_en, scan_in, scan_out, scan_clk, clk_sym, clk_ring, clk_dsp
     - x = 1,378.9 to 1,414.7
     - met2
   * - south
     - scan_mode, rst_sym_n, rst_ring_n, rst_dsp_n
     - x = 1,429.9 to 1,434.1
     - met2

The south pins enter through a 60 um channel between two SRAMs. Signals inside
the block use met1 to met4, and the power grid uses met4 and met5.

Cancellers
----------

The tap port is a four-phase handshake. A canceller may take any number of
cycles to answer, but must keep tap_rdata valid while tap_ack is high and must
lower tap_ack only after tap_req has fallen. tap_we, tap_addr and tap_wdata are
valid while tap_req is high.

Release 1.1
-----------

Release 1.1, commit 38605f3, is a functional ECO on the release 1.0 layout,
described in that commit's Release 1.1 ECO document. Its function is now part
of this checkout's sources, and a layout of them is built by the full flow.
The frozen check of its sign-off holds the outline, the pins and their
order, and every cell of 1.0 where it was, so the block is placed, fed and
connected as 1.0 is, and its LEF abstract is the same. Two things change for
the chip.

* The ring segment has a field next_step_shift at bits 71:68 (interface, Ring
  segment). A ring master must shift the NEXT taps' step into those bits, or
  0 to keep 1.0's behaviour. A master written for 1.0 that shifts other data
  through them sets a NEXT step on 1.1.
* Fault W8 of 1.0 is mended. With 1.0 the canceller should answer the first
  tap read of a burst before the window ends (about 1,000 clk_sym cycles after
  the start), or the block writes wrong taps. Release 1.1 has no such limit.

Release 1.1's figures, from run 19 (``make eco-signoff`` from a clean
checkout), where they differ from 1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - release 1.1 (run 19)
   * - setup slack at ss, hold slack at ff
     - +0.808 ns, +0.151 ns
     - +0.808 ns, +0.151 ns
   * - clk_sym insertion at ss
     - 3.205 to 3.380 ns
     - 3.206 to 3.381 ns
   * - clk_dsp insertion at ss
     - 3.157 to 3.467 ns
     - 3.157 to 3.467 ns
   * - crossing offset at ss
     - 0.027 ns
     - 0.025 ns (141 pairs)
   * - hold buffers
     - 1,244 cells, 1.30%
     - 1.32% (1,282 cells)
   * - scan chains
     - 8 of 1,106 flops
     - chain 0 of 1,114 and chain 7 of 1,116 flops, the other six of 1,106
   * - static IR drop, power on the workload at tt
     - 1.34%, 118.4 mW
     - 1.35% (24.2 mV, VPWR), 118.7 mW (estimate)

The hand-off views of release 1.1 come from ``make eco-handoff`` at commit 38605f3.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function at every port and ring field, on a
new layout, with the clocks of clk_sym
and clk_dsp stopped between bursts. Two burst gates at the roots of the two
trees stop every register of those domains except the reset synchronizers,
the reset-state chains, the three clk_sym/clk_dsp crossings and the burst
enables, and a third gate stops the capture unit through a burst's passes
(plan, Power between bursts). clk_ring runs as before.

The outline, the SRAM places and every signal pin are release 1.0's, to the
nanometre: 2,812.78 x 1,881.36 um, with the 165 signal pins at the shapes that
release 1.0's layout gave them (the physical note, Outline). The floorplan
takes them from an outline table written from release 1.0's layout,
``make check-floorplan`` compares the floorplan with it, and ``make
handoff-check`` compares the hand-off LEF with it: on run 32's views all 165
pins and the size match. A chip floorplan made for 1.0 takes the block as it
is, and the power straps end at the same places. The layouts of release 1.2
up to run 27 had a die one site (0.46 um) narrower, with 72 pins elsewhere
along their edges; none of them is released.

For the gating the chip needs to do nothing. clk_sym and clk_dsp must keep running
between bursts, since the block stops its own trees and must see the next
window's first beat. These wake the block, and each keeps both gates open
until 16 edges after it ends:

* cap_valid high. The clk_sym gate passes the very edge that samples it, so
  a window may start unannounced, as before, and no beat is lost.
* tap_ack high, which a canceller may hold for any number of cycles.
* rst_sym_n or rst_dsp_n, for which the gates open within three edges.
* the configuration handshake between the engine and the ring.

In the testbench's workload run the clk_sym gate passes its last edge 18
clk_sym cycles after the ack of a burst's last write, and the clk_dsp gate 31,
and the gate check holds the clk_sym and clk_dsp gates to 64 and the capture
gate to 2. Each reset must be held low for at least four cycles
of its own clock (interface, Resets). This holds for releases 1.0 and 1.1 as
well, which have the same reset synchronizers.

Power at tt, each figure an estimate since the SRAM view is typical only:

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (run 20, release 1.1's function)
     - release 1.2 (run 32)
   * - between bursts, middle 30 us of a 60 us spell (``make power-spell``)
     - 17.54 mW
     - 3.036 mW (17.3% of the baseline)
   * - workload, with 5 mW for each SRAM (sign-off power)
     - 120.04 mW
     - 118.49 mW
   * - average over a 20 ms refresh period
     - 26.44 mW
     - 13.06 mW
   * - registers without a clock edge between bursts
     - 6,440 of 9,083
     - 8,571 of 9,094

The average takes an eight-pass burst of 1.736 ms at the workload's power
and the rest of the period at the power between bursts (plan, Power between
bursts).

Release 1.2's other figures, from run 32 (``make signoff`` from a clean
checkout of deaa009, ``SIGNOFF PASS``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
   * - setup slack at ss, hold slack (worst corner, ff)
     - +0.530 ns, +0.074 ns
   * - setup and hold slack per corner, func
     - ss +0.530/+0.638, tt +2.250/+0.212, ff +2.500/+0.074 ns
   * - setup and hold slack per corner, shift
     - ss +3.906/+0.638, tt +13.161/+0.212, ff +16.444/+0.074 ns
   * - clk_sym insertion at ss (mean), at tt and ff (mean)
     - 3.259 to 3.443 ns (3.349), 1.829 ns, 1.220 ns
   * - clk_dsp insertion at ss (mean), at tt and ff (mean)
     - 3.111 to 3.451 ns (3.313), 1.818 ns, 1.220 ns
   * - clk_ring insertion at ss, tt and ff (mean)
     - 3.335, 1.890, 1.285 ns
   * - scan_clk insertion in shift at ss, tt and ff (mean)
     - 3.996, 2.184, 1.463 ns
   * - skew at ss, clk_sym and clk_dsp
     - 0.184 ns, 0.340 ns
   * - crossing offset at ss
     - 0.050 ns (142 pairs)
   * - clock slew at tt
     - 114.8 ps
   * - hold buffers
     - 1,425 cells, 1.35%
   * - scan chains
     - 8 chains of 1,109 or 1,110 flops
   * - static IR drop on the workload at tt
     - 1.34% (24.1 mV, VPWR), 1.25% (22.5 mV, VGND)

Shift setup at ss is +3.906 ns on ring_in_ctrl[0], less than run 26's +9.1 ns,
since that pin now stands where release 1.0 put it; the port budgets of the
interface hold.

The hand-off views of release 1.2 come from ``make handoff`` on that layout,
and the hand-off document gives them with the hold table.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function at every port and ring field, and
its outline, SRAM places and 165 signal pins to the nanometre, so a chip
floorplan made for 1.0 or 1.2 takes it as it is. Two things change for the
chip.

Every clock gate takes scan_en as its test enable (see Scan), so the chip's
scan patterns now see the enables of the two burst gates, the capture gate
and the eight lane group gates. Functional mode is unchanged, because scan_en
is 0 there as before.

The layout carries 145 clusters of spare cells for a later fix in metal only
(the physical note, Spare cells). The base layers of this release are meant
to be frozen, and a fix then changes mcon, met1 to met5 and their vias only.
The spares are tied low and have open outputs, so they draw only leakage, and
their clock pins stand in no tree. The spare table in the hand-off folder
gives each kind, its count and the place of every cluster.

Release 1.4
-----------

Release 1.4 is release 1.3's layout with new metal only: mcon, met1, via,
met2, via2 and met3 change, and every layer at li1 and below, via3, met4,
via4 and met5 stay as release 1.3 has them (``make mask-table``). Outline,
pins, SRAM places and every cell's place are release 1.3's, so a chip
floorplan and a base-layer mask set made for release 1.3 take it as it is.

A ring master sees one difference: bits 67:66 of the segment now read
last_cause, the code of what ended the last window (interface, Loss cause).
A complete window leaves 00 there, so a ring master of release 1.3 sees the
difference only after a lost window. An update still ignores bits 67:66.

Scan test sees six more flops, all on chain 0, which grows from 1,109 to
1,115 flops (8,883 in the eight chains). The other chains keep their lengths
and order. Counted from scan_in[0], the new flops stand at these places of
chain 0:

.. list-table::
   :header-rows: 1

   * - place from scan_in[0]
     - flop (register it holds)
     - clock
     - reset
   * - 83
     - spare_area26_flop_0 (u_ring.tag_copy[33])
     - clk_ring tree
     - rst_ring_n, through its synchronizer
   * - 132
     - spare_ring_flop_0 (u_ring.tag_copy[34])
     - clk_ring tree
     - rst_ring_n, through its synchronizer
   * - 477
     - spare_writeback_flop_0 (u_capture.cause_latest[0])
     - capture gate
     - none
   * - 588
     - spare_area57_flop_0 (u_capture.tag_cause[0])
     - capture gate
     - none
   * - 625
     - spare_area49_flop_0 (u_capture.tag_cause[1])
     - capture gate
     - none
   * - 632
     - spare_area5_flop_0 (u_capture.cause_latest[1])
     - capture gate
     - none

The four flops without reset power up unknown, like the other tag registers
of clk_sym, so a pattern that unloads after a reset without loading them
first must mask them. The scan patterns of release 1.3 do not fit release 1.4
and must be made again from its netlist. ``make metal-check-scan-shift`` and
``metal-check-scan-capture`` shift and capture through the spliced chains on
the final netlist in simulation.

Power, timing at the ports and the clock trees are release 1.3's within the
checks' resolution (the project checks and run 38). Six of the 145 spare
clusters are now in use, so a later metal fix near the capture unit or the
ring has to reach about 280 um for a complete cluster.

Release 2.0: the 112-lane grade
-------------------------------

The 112-lane grade takes the place of release 1.4 where a chip needs the
eight passes within 1 ms of the burst end. It fits the same footprint: the
die, the core, all 165 signal pins and the 38 feed points of each rail are
release 1.0's to the nanometre, so a chip floorplan made for releases 1.0 to
1.4 takes it as it is. Inside the block u_tap_sram stands 40 um further in
than in release 1.0 (physical note, Release 2.0), which no chip route sees.
The ports, clocks, modes, resets and ring fields behave as in release 1.4,
and a burst writes the same taps bit for bit. What the chip sees differently:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 38)
     - release 2.0 (run 42)
   * - clk_dsp cycles of one pass (testbench)
     - 16,907
     - 8,499 (at most 8,700)
   * - window end to first tap write, eight passes
     - 137,341 cycles, 1.65 ms
     - 70,077 cycles, 0.84 ms (at most 83,333, 1 ms)
   * - power on the workload run at tt
     - 118.85 mW over 2.063 ms, 245.2 uJ
     - 123.35 mW over 1.155 ms, 142.5 uJ
   * - one eight-pass burst at tt (``make power-burst``)
     - 89.35 mW over 1,736.0 us, 155.1 uJ
     - 97.33 mW over 928.9 us, 90.4 uJ
   * - power between bursts at tt (``make power-spell``)
     - 3.007 mW (17.1% of 17.541 mW)
     - 2.929 mW (16.7%)
   * - static IR drop, worst rail
     - 1.36%
     - 1.27%
   * - scan chains
     - 8, chain 0 of 1,115 flops, 8,883 in all
     - 8 of 1,442 or 1,443 flops, 11,538 in all

The port budgets, the insertion window of clk_sym and clk_dsp (3.0 to
3.5 ns at ss) and the crossing offset are those of release 1.4, and the
grade meets them (Clocks, Port budgets). Power figures are estimates, as for
every release, since the SRAMs have a typical view only. The scan patterns of
release 1.4 do not fit, because every chain is longer, and there is still no
ATPG.

Release 2.1: reset mends of the 112-lane grade
----------------------------------------------

Release 2.1 is a new layout of the 112-lane grade in the same footprint, with
the same pins and rail feed points. It changes two reset cases at the ports,
and nothing else that the chip sees:

* rst_sym_n clears tap_req at once. tap_req is low from power-up on while
  rst_sym_n is asserted, and on a reset during a transfer it falls with the
  reset rather than on a clk_sym edge (interface, Withdrawn transfer). The
  address, data and direction still change only on a later edge.
* After a rst_dsp_n pulse shorter than a clk_dsp cycle, a window that a start
  beat opens on the reset edge is lost with cause 00 and writes no tap.

Releases up to 2.0 and the 56-lane block of release 1.4 keep both faults.
There the canceller must not act on tap_req until the block's rst_sym_n has
been released after power-up, and rst_dsp_n must be held for four clk_dsp
cycles, as Resets asks.

The figures of release 2.0 above hold within a few per cent (run 44): the
workload takes 125.02 mW, an eight-pass burst 92.1 uJ over 928.9 us, and the
block 3.115 mW between bursts (17.8%). The scan chains hold 11,539 flops, one
more than in release 2.0, and there is still no ATPG.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - skew between clk_sym and clk_dsp at the pins
     - No budget has been agreed. It is taken from the crossing slack (see
       Clocks).
   * - readiness after a reset
     - The specification allows 4 to 20 clk_sym cycles and the design is
       ready after 11 to 12, but no test tells those apart. The chip should
       wait the full 20.
   * - SRAM timing and power
     - The macro has a typical Liberty view only. Every timing figure that
       involves an SRAM pin rests on derived ss and ff views, and power and IR
       drop on 5 mW for each SRAM, so they are estimates.
   * - metal density
     - Sign-off did not check density, and DRC and LVS take the SRAMs as the
       kit's black boxes.
   * - scan test
     - Only shifting was simulated. No patterns and no fault coverage.
   * - scan test of the clock gates
     - Closed in release 1.3 (review item C6). Every gate's test enable is
       scan_en, so a capture edge sees each gate's functional enable (see
       Scan). The seven SRAM gates remain unobservable, because scan_mode
       deselects their macros. Releases 1.0 to 1.2 hold every gate open in
       capture.
   * - clock gate check between bursts
     - Closed. The gate testbench's lone_beats run (``make bench-gates``)
       sends cap_valid beats without cap_start between bursts, alone and in
       runs of two or three, at each phase of the 48 ns pattern and from 3 to
       2,002 clk_sym cycles after a burst's end, and then a burst whose taps
       and status are checked. Counted from the clk_sym edge that samples the
       latest beat, the check accepts edges up to clk_sym edge 1 at the
       capture gate, up to edge 17 at the clk_sym burst gate, and up to 17
       clk_dsp periods after edge 17 (476 ns) at the clk_dsp burst gate. The
       lane group and SRAM gates must pass no edge. The run reaches each
       bound exactly and fails on any edge beyond it.
   * - short resets
     - Each reset must be held low for four cycles of its own clock
       (interface, Resets). A shorter rst_dsp_n pulse can let a cap_start in
       the first two clk_sym cycles after the release open a window that is
       counted lost, in every release.
   * - fault W8 of release 1.0
     - Release 1.0 writes wrong taps, or hangs with pass_count 0, when the
       first tap read of a later burst is answered after its window has
       completed. Mended in release 1.1.
