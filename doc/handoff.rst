Hand-off
========

``make handoff`` writes the views that chip integration takes, into the
build's ``handoff`` folder (``build/fast/handoff/`` for the 112-lane grade),
from the final layout. The timing model of each corner is
written in a session of its own, with only that corner's libraries and
parasitics loaded. A model written with several corners loaded takes the slow
corner's clock-to-output into its fast view, which would hide hold misses at
the top. ``make handoff-check`` reads every view back in the tool that takes
it and ends with a PASS or FAIL line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``murter_rft.gds``
     - the layout, with the kit's cells and the SRAMs merged
   * - ``murter_rft.lef``
     - abstract view, signal pins on met2 and met3, power pins on met5, every
       layer from nwell to met5 obstructed over the whole block
   * - ``murter_rft_<corner>.lib``
     - timing model of the func mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``murter_rft.v``
     - final netlist after the ECO, with the scan chains, fill and tap cells
   * - ``murter_rft_<corner>.spef``
     - parasitics of the final layout at each corner, from the router's
       extraction
   * - ``murter_rft.func.sdc``, ``murter_rft.shift.sdc``
     - constraints of both modes
   * - ``constraints/clock_reference.tcl``
     - the procedure that the shift SDC sources by this relative path
   * - ``murter_rft.views.sdc``
     - the func SDC without its driving cells, from which the timing models
       were written
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8_<corner>.lib``, ``.lef``
     - the derived SRAM views (scaled from the typical view, so estimates) and
       the LEF copy with antenna gate areas
   * - ``murter_rft_spares.rst``
     - the spare table (since release 1.3): each kind of spare cell with its
       count, and the place of every cluster, written by ``make spare-check``
       from the final DEF

What each view models
---------------------

The figures in this section come from ``make handoff`` and ``make
handoff-check`` on the final layout of run 16, the release layout, which
``make signoff`` built from a clean checkout of commit 6ad3aee. Its sources
are run 15's, and its ECO prints the same clock rounds and crossing figures as
run 15's.

The check reads the netlist with the kit's and the derived SRAM libraries, one
corner at a time. Each session loads that corner's SPEF and both SDCs, runs
check_setup in each mode, counts the drivers that the SPEF leaves without
parasitics and reports the worst slack of both modes. A further session reads
the abstract LEF and the three timing models, and times a top that holds the
block as one cell with the func SDC. KLayout reads the GDS. What each view
showed:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - read by
     - seen on run 16
   * - ``murter_rft.v``
     - the router, with the kit's LEF and the SRAM LEF
     - 429,689 instances: 51,024 with a timing view (7 SRAMs and 8,848 scan
       flops among them) and 378,665 fill and tap cells, 39,748 nets, 165
       ports
   * - ``murter_rft_<corner>.spef``
     - the timer, with the netlist and that corner's libraries
     - 39,501 nets in each file, and every driver with a load annotated
   * - ``murter_rft.func.sdc``
     - the timer, at each corner
     - 3 clocks, 19 check_setup warnings, all expected (below)
   * - ``murter_rft.shift.sdc``
     - the timer, at each corner
     - 1 clock, 16 check_setup warnings, all expected (below)
   * - ``murter_rft.lef``
     - the router
     - 2,812.78 x 1,881.36 um, 165 signal pins with the names and directions
       of the netlist's ports, VPWR and VGND with 38 shapes each
   * - ``murter_rft_<corner>.lib``
     - the timer, with the kit's libraries of the same corner
     - 327 arcs at each corner, the same set at all three, pins named as the
       netlist's ports
   * - ``murter_rft.gds``
     - KLayout
     - one top cell, murter_rft, with the LEF's size as its bounding box, 51
       layer and datatype pairs, 7 SRAMs and 429,682 standard cells of 213
       kinds placed in the top (the netlist's count), no empty cell

The flat timing that the check reports on these views, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - ss setup
     - ss hold
     - tt setup
     - tt hold
     - ff setup
     - ff hold
   * - func
     - +0.711
     - +0.628
     - +2.176
     - +0.280
     - +2.447
     - +0.151
   * - shift
     - +7.618
     - +0.628
     - +15.142
     - +0.280
     - +17.750
     - +0.151

Sign-off times the same layout on its own extraction, and on run 16 it
reports a worst setup slack of +0.808 ns (func, ss) and a worst hold slack
of +0.151 ns (ff). The hand-off SPEF is the router's extraction. On run 16 it
gives the same hold slack as sign-off's at ff within 1 ps, 5 ps less at
ss (+0.628 against +0.633 ns), and 0.097 ns less setup slack at ss (+0.711
against +0.808 ns, on the engine's gradient registers in both). On run 11 it
gave 12 ps more hold slack than sign-off's at ff, so a chip-level hold margin
should allow for a difference of that size.

Netlist
~~~~~~~

The netlist is the one written after the ECO, the same that sign-off judged.
It holds the eight stitched chains (8,848 scan flops and two lockup latches),
the hold and antenna buffers and every fill and tap cell, but no power
connections. The fill and tap cells have no timing view, and a tool that
wants one for every instance must be told to skip them.

Parasitics
~~~~~~~~~~

Each SPEF of run 16 holds 39,501 of the netlist's 39,748 nets, clock nets
included, with resistance, ground capacitance and coupling capacitance. The
router extracted them with the kit's rules, the maximum set at ss, the nominal
at tt and the minimum at ff. Power nets are not in it, and our timer counts
the coupling capacitance to ground. Of the drivers that no SPEF annotates, 103
are tie cells, whose nets carry constants, and 263 are outputs that drive
nothing, most of them the data outputs of the unused SRAM read port. Any other
driver without parasitics fails the check, which is how a truncated SPEF is
caught (``make handoff-check-bad``, below).

Constraints
~~~~~~~~~~~

Both SDCs set propagated clocks only when the Tcl variable
``clock_tree_built`` is 1 before they are read, so the chip team must set it
(``set ::clock_tree_built 1``), or the clocks stay ideal. The shift SDC
sources ``constraints/clock_reference.tcl`` and takes its budgets from the
register clock pin nearest the mean scan_clk arrival. It must therefore be
read from the hand-off folder, after the netlist and the parasitics.

check_setup warns about the following in both SDCs, and the check fails on
any other warning:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - warning
     - reason
   * - func
     - no input delay on rst_sym_n, rst_dsp_n, rst_ring_n and scan_clk
     - the resets carry only a 3 ns bound, and scan_clk is no clock in func
   * - func
     - no output delay on scan_out[7:0]
     - scan_out carries only a 12 ns bound
   * - func, shift
     - clk1 of the seven SRAMs unclocked
     - the second port is unused and its clock tied off
   * - shift
     - no input delay on clk_sym, clk_dsp, clk_ring and the three resets
     - the functional clocks are no clocks in shift, and the resets are held
   * - shift
     - D of the three reset synchronizers' first stages unconstrained
     - the synchronizers are bypassed in shift

Timing models
~~~~~~~~~~~~~

The models stand for the func mode only. They were written from the func SDC
without its driving cells, so every arc starts at the block pin, and they hold
no derates, which the chip's own SDC applies. Each model has these arcs:

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - pins
     - clock
     - arcs
   * - cap_valid, cap_start, cap_err[63:0], cap_tx[23:0], tap_ack,
       tap_rdata[15:0]
     - clk_sym
     - setup and hold
   * - ring_in_ctrl[1:0], ring_in_data
     - clk_ring
     - setup and hold
   * - scan_in[7:1]
     - clk_dsp
     - setup and hold
   * - scan_in[0]
     - clk_ring
     - setup and hold
   * - rst_sym_n, rst_dsp_n, rst_ring_n
     - clk_sym, clk_dsp, clk_ring
     - setup only
   * - tap_req, tap_we, tap_addr[8:0], tap_wdata[15:0]
     - clk_sym
     - clock-to-output
   * - ring_out_ctrl[1:0], ring_out_data
     - clk_ring
     - clock-to-output
   * - scan_out[7:0]
     - clk_dsp
     - clock-to-output
   * - clk_sym, clk_dsp, clk_ring
     -
     - period, pulse width, early and late insertion
   * - scan_clk, scan_en, scan_mode
     -
     - none

The func SDC bounds each reset from its pin to its synchronizer at 3 ns and
drops its hold check, and the model keeps that bound as a setup arc against
the synchronizer's clock. There are no hold, recovery or removal arcs at the
resets, because in func mode they reach only synchronizer inputs. The scan
inputs are launched at clk_dsp with a 12 ns bound, and each becomes a check
against the clock of the first flop of its chain. Chain 0 starts in the
clk_ring tree, so scan_in[0] is checked against clk_ring.

The router leaves exceptions with ``-to`` out of a model, so the 12 ns bound
and the dropped hold check on scan_out are missing, and scan_out is timed as a
plain clk_dsp output. That is tighter than the SDC and harmless in func mode,
where nothing reads scan_out. Each output has a late and an early
clock-to-output group, and the early one carries ``sdf_cond : "1'b1"``, as
the file's header says. Our timer reads it as the early times. A timer that
takes it as a condition sees two late arcs instead, which on run 11 differed by
well under 1 ps (tap_req at ff). On run 16 the two groups of tap_req at ff
differ by up to 1.3 ps, and over every output and corner by up to 5.9 ps
(scan_out[7] at ss). These run 16 figures were read from the models' tables
outside the check, which does not compare the two groups.

scan_mode and scan_en are held at 0 in func mode, so shift has no model at
all. The chip must time shift flat, from the netlist, the SPEF and the shift
SDC, as the check does. Every figure that involves an SRAM pin rests on the
SRAM views scaled from the typical one (see the design plan, Memories), so it
is an estimate.

To see that each model carries its own corner's delays, the check times the
block as one cell at each corner and compares the worst slack of the
functional port paths (capture bus, tap port and ring) with the flat
netlist's. On run 16 they agree within 0.003 ns, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - inputs setup
     - inputs hold
     - outputs setup
     - outputs hold
   * - ss, model
     - 4.247
     - 1.454
     - 1.665
     - 4.156
   * - ss, netlist
     - 4.247
     - 1.454
     - 1.668
     - 4.156
   * - tt, model
     - 6.429
     - 0.669
     - 4.378
     - 2.106
   * - tt, netlist
     - 6.429
     - 0.669
     - 4.380
     - 2.108
   * - ff, model
     - 7.049
     - 0.444
     - 5.457
     - 1.281
   * - ff, netlist
     - 7.049
     - 0.445
     - 5.458
     - 1.282

Abstract
~~~~~~~~

The LEF of run 16 is a CLASS BLOCK macro of 2,812.78 x 1,881.36 um with its
origin at 0 0. Its 165 signal pins sit on met3 on the west and east edges
(134) and on met2 on the north and south edges (31), each with antenna areas
for the chip's antenna check. VPWR and VGND have 38 met5 shapes each, as many
as the feed points in the integration notes (Power). One rectangle over the
whole block obstructs each of nwell, pwell, li1 and met1 to met5, so the chip
can route nothing across the block, not even on met5. The abstract leaves out
the block's own wiring and any routing track over it.

Layout
~~~~~~

The GDS holds the layout with the kit's standard cells and the SRAM macro
merged in, one top cell, murter_rft, whose bounding box is the LEF's size. It
holds no metal fill, and sign-off did not check density (see the integration
notes, Open items).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The views were read only by the router, its timer and KLayout. No other timer
has read the models or the SDCs, and the ``sdf_cond`` groups above are the
likeliest place for a difference. The GDS was not compared with the netlist
here, but sign-off's LVS of run 16 passed on the same GDS (the hand-off copy
and the one sign-off read are byte for byte equal). Shift has no timing model.
``make handoff-check-bad`` feeds the check a LEF 10 um narrower than the
layout and a tt SPEF cut after half of its nets. On run 16 it finds both
(19,648 drivers with loads but no parasitics at tt, the GDS box against the
LEF's size), and the ss and ff SPEFs stay clean. The cut SPEF also shows at tt
as the timer's warning of 19,751 nets without parasitics and as port slacks of
the netlist that no longer match the model's (inputs setup 6.276 against 6.429
ns, for one), which the check reports as failures too.

Hold buffers and hold slack
---------------------------

The tables below come from ``make hold-table`` on the final layout of run 16
(``8_eco``), the release layout that ``make signoff`` built from a clean
checkout, with the flow's extracted parasitics and the derates of each mode's
SDC, one mode and one corner per session. Hold buffers are the cells that the
hold repair inserted and named hold<number>: in run 16, 387 at the clock-tree
stage, 418 at global routing (4 and 414 in its two repairs) and 439 in the ECO
stage.
Each of these repairs ran in one session with the three corners of both modes
loaded, so a buffer belongs to no single corner or mode: the count and area of
each path class below are one figure for the layout, the same in every column,
and stand beside the worst hold slack of that class at each mode and corner.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share (%)
     - limit (%)
   * - 1244
     - 7283
     - 561335
     - 1.30
     - 8

.. list-table::
   :header-rows: 1

   * - hold buffer cell
     - count
   * - sky130_fd_sc_hd__clkbuf_1
     - 724
   * - sky130_fd_sc_hd__dlygate4sd3_1
     - 249
   * - sky130_fd_sc_hd__buf_2
     - 80
   * - sky130_fd_sc_hd__clkdlybuf4s50_1
     - 64
   * - sky130_fd_sc_hd__dlygate4sd1_1
     - 60
   * - sky130_fd_sc_hd__clkbuf_2
     - 21
   * - sky130_fd_sc_hd__clkbuf_4
     - 16
   * - sky130_fd_sc_hd__clkdlybuf4s25_2
     - 16
   * - sky130_fd_sc_hd__dlygate4sd2_1
     - 10
   * - sky130_fd_sc_hd__clkdlybuf4s25_1
     - 3
   * - sky130_fd_sc_hd__buf_1
     - 1

Each hold buffer is given the path classes of the paths through it. The check
traces the buffer back to its startpoints (input ports, register clock pins)
and forward to its endpoints (register data and scan pins, SRAM pins, output
ports), in each mode over the arcs that the timer uses there, through any
logic, since hold buffers also sit at input ports and ahead of gates, not only
ahead of buffers and register pins. Every startpoint and endpoint found make a
path through the buffer. A path to an output port, an SRAM input or a scan pin
(SCD, SCE) is of that class; else a path from an input port is a port path;
else the launching and capturing clocks of the func mode decide: clk_sym to
clk_dsp or clk_dsp to clk_sym is a crossing, one clock is "register, one
clock", clk_ring with either other clock is a crossing with clk_ring. A
register pin that the func mode does not reach from the buffer is taken from
the shift mode, where every register runs on scan_clk (one clock). A buffer
whose paths fall in several classes is counted once, in a row of its own for
that combination. A buffer that reaches a load of none of these kinds, or no
endpoint at all, fails the check (``make hold-table-class-bad`` shows this on
a copy of the layout with one hold buffer's load cut off, and on run 16 it
names hold51197). For run 11, the classes of the timer's own paths through each
buffer (both modes, ss) were compared once with this tracing and agree for all
991 buffers. That comparison was not repeated on run 16.

The slack columns give the worst hold slack in ns of all paths of the class,
with or without a hold buffer, by the same definitions: the crossing rows run
from the registers of one clock to the register data pins of the other, and
"from input ports" ends on register data pins only. The last column is the
worst setup slack of the crossing paths at ss in func mode: the clk_sym and
clk_dsp edges are 4 ns apart, and every hold buffer on a crossing path takes
its delay out of that window. On run 16 the clk_dsp to clk_sym crossing is
the tighter direction, at 0.878 ns. It no longer holds the block's worst setup
slack at ss: with these parasitics that is +0.711 ns, on an engine register
(the flat timing above).

.. list-table::
   :header-rows: 1

   * - path class
     - hold buffers
     - area (um2)
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
     - setup, func ss
   * - crossing clk_sym to clk_dsp
     - 328
     - 1276
     - 0.713
     - 0.310
     - 0.165
     - n/a
     - n/a
     - n/a
     - 1.090
   * - crossing clk_dsp to clk_sym
     - 53
     - 224
     - 0.904
     - 0.403
     - 0.226
     - n/a
     - n/a
     - n/a
     - 0.878
   * - register, one clock
     - 79
     - 429
     - 0.628
     - 0.280
     - 0.151
     - 0.628
     - 0.280
     - 0.151
     -
   * - crossing with clk_ring
     - 84
     - 340
     - no hold check
     - no hold check
     - no hold check
     - n/a
     - n/a
     - n/a
     -
   * - SRAM input pins
     - 0
     - 0
     - 0.775
     - 0.416
     - 0.260
     - 0.775
     - 0.416
     - 0.260
     -
   * - scan pins (SCD, SCE)
     - 243
     - 1125
     - 0.632
     - 0.288
     - 0.159
     - 0.632
     - 0.288
     - 0.159
     -
   * - from input ports
     - 362
     - 3483
     - 1.454
     - 0.669
     - 0.445
     - 10.591
     - 9.273
     - 8.823
     -
   * - to output ports
     - 6
     - 23
     - 4.156
     - 2.108
     - 1.282
     - 0.735
     - 0.412
     - 0.255
     -
   * - several: register, one clock + crossing with clk_ring
     - 73
     - 282
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + from input ports
     - 14
     - 89
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + crossing with clk_ring + scan pins (SCD,
       SCE)
     - 1
     - 4
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + scan pins (SCD, SCE)
     - 1
     - 9
     -
     -
     -
     -
     -
     -
     -
   * - all hold buffers, all paths
     - 1244
     - 7283
     - 0.628
     - 0.280
     - 0.151
     - 0.628
     - 0.280
     - 0.151
     -

What the attribution does not do:

* It does not say which path or which mode and corner a buffer was inserted
  for: the repair records none of this. A buffer counts in every class that
  a path through it belongs to, whether or not that path needed it. A buffer
  that feeds both a crossing and a same-clock endpoint goes into the
  combination row, not into both rows and not split by area; run 16 has no
  such buffer, but 73 buffers serve one clock and a crossing with clk_ring,
  14 one clock and an input port, one a single clock and a scan pin, and one
  a single clock, a crossing with clk_ring and a scan pin.
* It follows the timer's arcs with each mode's case analysis, but not the
  SDC's exceptions. Hold between clk_ring and the other two clocks is dropped
  in func mode, so the 84 buffers on clk_ring crossings alone serve only the
  shift mode, where those paths run on scan_clk; the 74 of the combinations
  with clk_ring crossings also serve a one-clock path that func mode checks.
* In shift mode every register runs on scan_clk, so the crossing paths are
  timed there too, as one clock: the shift columns of "register, one clock"
  include them, and the crossing rows have func figures only.
* The scan pins keep their hold checks in func mode (scan_en low only
  selects D), so the scan row has func figures. On run 11 the block's worst
  hold path at func ss ended on a scan pin; on run 16 it ends on a register
  data pin of one clock (0.628 ns), with the scan pins 4 ps behind. The
  earlier table's "from input ports" row also held the paths from scan_in to the first scan pins (its
  1.254 ns at func ss and 8.467 ns at shift ss); they are now in the scan
  row only.
* Hold buffers are found by their names; a buffer that a later step renames
  is not counted.

Release 1.1
-----------

At release 1.1's commit 38605f3, ``make eco-handoff`` writes the same set of views for release 1.1 into
``build/eco1/handoff/``, from the ECO's final layout and with the same
commands, and ``make eco-handoff-check`` reads them back. The LEF is byte for
byte 1.0's, since the ECO keeps the outline, pins and obstructions. The
netlist, the three Liberty models, the SPEF files and the GDS are new. The
read-back of the views that ``make eco-handoff`` wrote from the working build
of commit 7af9ccf, whose final DEF is byte for byte run 19's, passed all 16
views:

.. code-block:: text

   view netlist  murter_rft.v: 429,881 instances, 51,636 with timing (7 SRAMs, 8,866 scan flops) and 378,245 fill and tap cells, 40,135 nets, 165 ports
   view timing   func: ss setup +0.489, ss hold +0.632, tt setup +2.176, tt hold +0.285, ff setup +2.447, ff hold +0.154 ns
   view timing   shift: ss setup +6.374, ss hold +0.632, tt setup +14.441, tt hold +0.285, ff setup +17.280, ff hold +0.154 ns
   view model    func port slacks of the block as one cell: ss hold in +1.453 out +4.158, tt hold in +0.673 out +2.107, ff hold in +0.447 out +1.282 ns, at most 0.004 ns from the netlist's
   handoff-check PASS: 16 views in build/eco1/handoff read without error

These slacks are the router's extraction read by its timer, as for 1.0, so
they differ a little from sign-off's. The hold buffer table per path class of
release 1.1 is in run 19's record.

Release 1.2
-----------

``make handoff`` writes release 1.2's views with the same commands from its
signed-off layout (run 32, the layout of commit deaa009; the views were
written in a working build whose final DEF equals run 32's), and ``make
handoff-check`` reads all 16 back. Each corner's timing view is written in a
session of its own, with only that corner loaded. The outline, the SRAM places
and the 165 signal pins are release 1.0's, to the nanometre (the physical
note, Outline), and ``make handoff-check`` compares the LEF's size and every
signal pin shape with the outline table that the floorplan keeps. The
netlist, the timing models, the SPEF files and the GDS are new. The burst
gates sit inside the block's trees, so the models carry them only in their
insertion arcs. The read-back:

.. code-block:: text

   view netlist  murter_rft.v: 435,222 instances, 56,062 with timing (7 SRAMs, 8,877 scan flops) and 379,160 fill and tap cells, 45,522 nets, 165 ports
   view timing   func: ss setup +0.439, ss hold +0.654, tt setup +2.259, tt hold +0.236, ff setup +2.507, ff hold +0.090 ns
   view timing   shift: ss setup +3.717, ss hold +0.654, tt setup +13.087, tt hold +0.236, ff setup +16.407, ff hold +0.090 ns
   view lef      murter_rft.lef: 2812.78 x 1881.36 um, 165 signal pins on met2 and met3, power on met5, 8 obstructions (8 over the whole block: nwell pwell li1 met1 met2 met3 met4 met5)
   view model    func port slacks of the block as one cell: ss hold in +1.557 out +4.236, tt hold in +0.711 out +2.109, ff hold in +0.413 out +1.264 ns, at most 0.004 ns from the netlist's, 15 check_setup warnings, all expected
   view outline  murter_rft.lef: 165 of 165 signal pins at the outline table's shapes
   handoff-check PASS: 16 views in build/handoff read without error

These slacks are the router's extraction read by its timer, so they differ a
little from sign-off's (run 32: setup +0.530 ns at ss, hold +0.074 ns at ff).

Hold buffers and hold slack of release 1.2, from ``make hold-table`` on the
same layout in run 32, with the same definitions as above. Clock gate enables
are a class of their own since release 1.2: the cap_valid port reaches the
enables of the clk_sym burst gate and the capture gate, and the hold repair
buffers that path for the gates' own hold checks.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share (%)
     - limit (%)
   * - 1425
     - 7973
     - 589620
     - 1.35
     - 8

.. list-table::
   :header-rows: 1

   * - path class
     - hold buffers
     - area (um2)
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
     - setup, func ss
   * - crossing clk_sym to clk_dsp
     - 370
     - 1465
     - 0.719
     - 0.314
     - 0.171
     - n/a
     - n/a
     - n/a
     - 1.053
   * - crossing clk_dsp to clk_sym
     - 50
     - 196
     - 0.965
     - 0.438
     - 0.245
     - n/a
     - n/a
     - n/a
     - 0.983
   * - register, one clock
     - 128
     - 722
     - 0.654
     - 0.236
     - 0.090
     - 0.654
     - 0.236
     - 0.090
     -
   * - crossing with clk_ring
     - 57
     - 342
     - no hold check
     - no hold check
     - no hold check
     - n/a
     - n/a
     - n/a
     -
   * - SRAM input pins
     - 0
     - 0
     - 0.779
     - 0.425
     - 0.265
     - 0.779
     - 0.425
     - 0.265
     -
   * - scan pins (SCD, SCE)
     - 321
     - 1431
     - 0.673
     - 0.295
     - 0.158
     - 0.673
     - 0.295
     - 0.158
     -
   * - from input ports
     - 330
     - 3017
     - 1.558
     - 0.712
     - 0.413
     - 10.659
     - 9.373
     - 8.896
     -
   * - to output ports
     - 0
     - 0
     - 4.237
     - 2.109
     - 1.264
     - 0.935
     - 0.490
     - 0.284
     -
   * - clock gate enables
     - 0
     - 0
     - 1.948
     - 0.976
     - 0.601
     - 1.948
     - 0.976
     - 0.601
     -
   * - several: register, one clock + crossing with clk_ring
     - 104
     - 405
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + from input ports
     - 48
     - 315
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + scan pins (SCD, SCE)
     - 11
     - 48
     -
     -
     -
     -
     -
     -
     -
   * - several: crossing clk_dsp to clk_sym + scan pins (SCD, SCE)
     - 3
     - 14
     -
     -
     -
     -
     -
     -
     -
   * - several: from input ports + clock gate enables
     - 2
     - 14
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + to output ports
     - 1
     - 4
     -
     -
     -
     -
     -
     -
     -
   * - all hold buffers, all paths
     - 1425
     - 7973
     - 0.654
     - 0.236
     - 0.090
     - 0.654
     - 0.236
     - 0.090
     -

Release 1.3
-----------

``make handoff`` writes release 1.3's views with the same commands from its
signed-off layout (run 34, commit 6a2b575; the views were written in a working
build whose final DEF equals run 34's), and ``make handoff-check`` reads all
16 back. The outline, the SRAM places and the 165 signal pins are still
release 1.0's. The netlist now holds the 2,030 spare cells, so the netlist
view counts 145 more flops than the chains hold, and the timing sessions
expect the spares' tied clock pins among the unclocked pins, as they do the
SRAMs' unused port clocks. The read-back:

.. code-block:: text

   view netlist  murter_rft.v: 435,791 instances, 57,789 with timing (7 SRAMs, 9,022 scan flops) and 378,002 fill and tap cells, 45,458 nets, 165 ports
   view timing   func: ss setup +0.487, ss hold +0.586, tt setup +2.119, tt hold +0.235, ff setup +2.410, ff hold +0.116 ns
   view timing   shift: ss setup +8.102, ss hold +0.583, tt setup +15.496, tt hold +0.233, ff setup +17.891, ff hold +0.115 ns
   view lef      murter_rft.lef: 2812.78 x 1881.36 um, 165 signal pins on met2 and met3, power on met5, 8 obstructions (8 over the whole block: nwell pwell li1 met1 met2 met3 met4 met5)
   view model    func port slacks of the block as one cell: ss hold in +1.176 out +4.156, tt hold in +0.930 out +2.059, ff hold in +0.623 out +1.228 ns, at most 0.002 ns from the netlist's, 15 check_setup warnings, all expected
   view outline  murter_rft.lef: 165 of 165 signal pins at the outline table's shapes
   view gds      murter_rft.gds: top murter_rft, box 0 0 2812.78 1881.36 um, 51 layer/datatype pairs, 7 SRAMs, 435,784 standard cells of 216 kinds, 0 empty cells
   handoff-check PASS: 16 views in build/handoff read without error

These slacks are the router's extraction read by its timer, so they differ a
little from sign-off's (run 34: setup +0.581 ns at ss, hold +0.091 ns at ff).

Spare cells
~~~~~~~~~~~

The spare table is the file ``murter_rft_spares.rst`` of the hand-off folder,
which make writes from the final DEF. On run 34 it gives 145 clusters of the
14 cells below, 2,030 cells and 16,872 um2 in all, 2.79% of the standard-cell
area, with every function cell within 142.8 um of a complete cluster. The
file also lists the place of every cluster and what it stands beside. How a
metal-only change uses them is in the physical note (Spare cells).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a cluster
     - in all
   * - inverter, strong inverter
     - inv_1, inv_2
     - 1 each
     - 145 each
   * - buffer, strong buffer
     - buf_1, buf_2
     - 1 each
     - 145 each
   * - NAND2, NOR2, AOI21, OAI21
     - nand2_1, nor2_1, a21oi_1, o21ai_1
     - 1 each
     - 145 each
   * - MUX2, XOR2
     - mux2_1, xor2_1
     - 1 each
     - 145 each
   * - delay
     - dlygate4sd1_1
     - 1
     - 145
   * - scan flop with asynchronous reset
     - sdfrtp_1
     - 1
     - 145
   * - clock gate
     - sdlclkp_1
     - 1
     - 145
   * - tie
     - conb_1
     - 1
     - 145

Hold buffers and hold slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make hold-table`` on the same layout in run 34, with the same
definitions as above. The share is of the standard-cell area with the spares.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share (%)
     - limit (%)
   * - 1346
     - 7712
     - 604774
     - 1.28
     - 8

.. list-table::
   :header-rows: 1

   * - hold buffer cell
     - count
   * - sky130_fd_sc_hd__clkbuf_1
     - 811
   * - sky130_fd_sc_hd__dlygate4sd3_1
     - 214
   * - sky130_fd_sc_hd__buf_2
     - 102
   * - sky130_fd_sc_hd__clkdlybuf4s50_1
     - 70
   * - sky130_fd_sc_hd__clkdlybuf4s25_1
     - 50
   * - sky130_fd_sc_hd__dlygate4sd1_1
     - 39
   * - sky130_fd_sc_hd__dlygate4sd2_1
     - 32
   * - sky130_fd_sc_hd__clkbuf_2
     - 14
   * - sky130_fd_sc_hd__clkdlybuf4s25_2
     - 10
   * - sky130_fd_sc_hd__clkbuf_4
     - 2
   * - sky130_fd_sc_hd__buf_1
     - 2

.. list-table::
   :header-rows: 1

   * - path class
     - hold buffers
     - area (um2)
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
     - setup, func ss
   * - crossing clk_sym to clk_dsp
     - 376
     - 1508
     - 0.586
     - 0.235
     - 0.116
     - n/a
     - n/a
     - n/a
     - 0.524
   * - crossing clk_dsp to clk_sym
     - 55
     - 215
     - 0.975
     - 0.450
     - 0.251
     - n/a
     - n/a
     - n/a
     - 1.037
   * - register, one clock
     - 148
     - 1101
     - 0.691
     - 0.301
     - 0.138
     - 0.583
     - 0.233
     - 0.115
     -
   * - crossing with clk_ring
     - 52
     - 328
     - no hold check
     - no hold check
     - no hold check
     - n/a
     - n/a
     - n/a
     -
   * - SRAM input pins
     - 0
     - 0
     - 0.857
     - 0.444
     - 0.272
     - 0.857
     - 0.444
     - 0.272
     -
   * - scan pins (SCD, SCE)
     - 307
     - 1366
     - 0.640
     - 0.289
     - 0.160
     - 0.640
     - 0.289
     - 0.160
     -
   * - from input ports
     - 278
     - 2603
     - 1.176
     - 0.931
     - 0.623
     - 10.261
     - 9.136
     - 8.751
     -
   * - to output ports
     - 4
     - 16
     - 4.157
     - 2.059
     - 1.228
     - 0.763
     - 0.392
     - 0.220
     -
   * - clock gate enables
     - 0
     - 0
     - 1.570
     - 0.769
     - 0.473
     - 1.570
     - 0.769
     - 0.473
     -
   * - several: register, one clock + crossing with clk_ring
     - 95
     - 369
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + from input ports
     - 26
     - 179
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + scan pins (SCD, SCE)
     - 4
     - 23
     -
     -
     -
     -
     -
     -
     -
   * - several: from input ports + clock gate enables
     - 1
     - 5
     -
     -
     -
     -
     -
     -
     -
   * - all hold buffers, all paths
     - 1346
     - 7712
     - 0.586
     - 0.235
     - 0.116
     - 0.583
     - 0.233
     - 0.115
     -

Release 1.4
-----------

``make metal-handoff`` writes release 1.4's views into ``build/handoff/``
with the same commands, from the metal-only change on release 1.3's layout
(run 38), and ``make metal-handoff-check`` reads all 16 back. The views were
written in a working build whose final DEF equals run 38's. Outline, pins,
SRAM places and every cell are release 1.3's. The netlist has the same
instances as release 1.3's and 34 more nets, and 8,883 flops are on the
chains (six more, all on chain 0). The read-back:

.. code-block:: text

   view netlist  murter_rft.v: 435,791 instances, 57,789 with timing (7 SRAMs, 9,022 scan flops) and 378,002 fill and tap cells, 45,492 nets, 165 ports
   view sdc      murter_rft.func.sdc: 3 clocks, 158 check_setup warnings at every corner, all expected
   view sdc      murter_rft.shift.sdc: 1 clock, 155 check_setup warnings at every corner, all expected
   view spef     murter_rft_ss_100C_1v60.spef: 45,243 nets, 0 loaded drivers without parasitics (243 tie cells and 2113 unloaded outputs have none)
   view spef     murter_rft_tt_025C_1v80.spef: 45,243 nets, 0 loaded drivers without parasitics (243 tie cells and 2113 unloaded outputs have none)
   view spef     murter_rft_ff_n40C_1v95.spef: 45,243 nets, 0 loaded drivers without parasitics (243 tie cells and 2113 unloaded outputs have none)
   view timing   func: ss setup +0.487, ss hold +0.586, tt setup +2.119, tt hold +0.235, ff setup +2.410, ff hold +0.116 ns
   view timing   shift: ss setup +8.102, ss hold +0.583, tt setup +15.495, tt hold +0.233, ff setup +17.891, ff hold +0.115 ns
   view lef      murter_rft.lef: 2812.78 x 1881.36 um, 165 signal pins on met2 and met3, power on met5, 8 obstructions (8 over the whole block: nwell pwell li1 met1 met2 met3 met4 met5)
   view lib      murter_rft_ss_100C_1v60.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view lib      murter_rft_tt_025C_1v80.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view lib      murter_rft_ff_n40C_1v95.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view model    func port slacks of the block as one cell: ss hold in +1.193 out +4.157, tt hold in +0.931 out +2.059, ff hold in +0.623 out +1.228 ns, at most 0.003 ns from the netlist's, 15 check_setup warnings, all expected
   view outline  murter_rft.lef: 165 of 165 signal pins at the outline table's shapes
   view gds      murter_rft.gds: top murter_rft, box 0 0 2812.78 1881.36 um, 51 layer/datatype pairs, 7 SRAMs, 435,784 standard cells of 216 kinds, 0 empty cells
   handoff-check PASS: 16 views in build/handoff read without error

Change
~~~~~~

The change list is ``eco/change_list.txt``: 119 pins of 30 spare cells, four
tie cells and eight function flops move to new nets, and 73 nets change, 34 of
them new. Which spare takes which function, the clock leaf, reset and chain
splice of each new flop and the nets changed are in the physical note
(Release 1.4 metal-only change), and the new flops' places in chain 0 in the
integration notes (Release 1.4).

The masks that changed, from ``make mask-table`` against release 1.3's GDS
(every other layer of the 51 in the GDS, the markers among them, is
unchanged as well):

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - shapes, release 1.3
     - shapes, release 1.4
     - XOR area (um2)
     - changed
   * - diff
     - 65/20
     - 1224489
     - 1224489
     - 0.000000
     - no
   * - poly
     - 66/20
     - 2492357
     - 2492357
     - 0.000000
     - no
   * - licon1
     - 66/44
     - 6418220
     - 6418220
     - 0.000000
     - no
   * - li1
     - 67/20
     - 6203469
     - 6203502
     - 0.000000
     - no
   * - mcon
     - 67/44
     - 8350897
     - 8350930
     - 3.071900
     - yes
   * - met1
     - 68/20
     - 6106799
     - 6107012
     - 130.267875
     - yes
   * - via
     - 68/44
     - 1672424
     - 1672555
     - 5.737500
     - yes
   * - met2
     - 69/20
     - 3701231
     - 3701632
     - 282.020200
     - yes
   * - via2
     - 69/44
     - 105937
     - 106038
     - 4.200000
     - yes
   * - met3
     - 70/20
     - 358414
     - 358587
     - 437.107500
     - yes
   * - via3
     - 70/44
     - 71033
     - 71033
     - 0.000000
     - no
   * - met4
     - 71/20
     - 80836
     - 80836
     - 0.000000
     - no
   * - via4
     - 71/44
     - 1665
     - 1665
     - 0.000000
     - no
   * - met5
     - 72/20
     - 763
     - 763
     - 0.000000
     - no

li1 holds 33 more shapes in release 1.4, the li1 squares of new mcon vias on
cell pins, which lie inside the pins' own li1, so the li1 mask is unchanged.

Spare cells used and left
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare table of the hand-off folder lists the 34 spares in use, each with
its pins and nets. Six clusters (area5, area49, area57, writeback, ring and
area26) are in use, and 139 complete clusters with 1,996 unused spare cells
are left, every unused spare still tied with its outputs open. The spares are
2.79% of the standard-cell area as before. With the six clusters in use,
52,957 of the 55,752 function cells lie within 150 um of a complete cluster,
the farthest 279.5 um away, beside the capture unit.

Hold buffers and hold slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make metal-check-hold-table`` on the same layout. The change adds no
hold buffer: 1,346 buffers, 7,712 um2, 1.28% of the standard-cell area, as in
release 1.3. Slacks are the router's extraction, with the derates of each
mode's SDC.

.. list-table::
   :header-rows: 1

   * - path class
     - hold buffers
     - area (um2)
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
     - setup, func ss
   * - crossing clk_sym to clk_dsp
     - 376
     - 1508
     - 0.586
     - 0.235
     - 0.116
     - n/a
     - n/a
     - n/a
     - 0.524
   * - crossing clk_dsp to clk_sym
     - 55
     - 215
     - 0.975
     - 0.450
     - 0.251
     - n/a
     - n/a
     - n/a
     - 1.037
   * - register, one clock
     - 148
     - 1101
     - 0.691
     - 0.301
     - 0.138
     - 0.583
     - 0.233
     - 0.115
     -
   * - crossing with clk_ring
     - 52
     - 328
     - no hold check
     - no hold check
     - no hold check
     - n/a
     - n/a
     - n/a
     -
   * - SRAM input pins
     - 0
     - 0
     - 0.857
     - 0.444
     - 0.272
     - 0.857
     - 0.444
     - 0.272
     -
   * - scan pins (SCD, SCE)
     - 307
     - 1366
     - 0.640
     - 0.289
     - 0.160
     - 0.640
     - 0.289
     - 0.160
     -
   * - from input ports
     - 278
     - 2603
     - 1.193
     - 0.931
     - 0.623
     - 10.273
     - 9.144
     - 8.733
     -
   * - to output ports
     - 4
     - 16
     - 4.157
     - 2.059
     - 1.228
     - 0.769
     - 0.392
     - 0.246
     -
   * - clock gate enables
     - 0
     - 0
     - 1.571
     - 0.769
     - 0.473
     - 1.571
     - 0.769
     - 0.473
     -
   * - several: register, one clock + crossing with clk_ring
     - 95
     - 369
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + from input ports
     - 26
     - 179
     -
     -
     -
     -
     -
     -
     -
   * - several: register, one clock + scan pins (SCD, SCE)
     - 4
     - 23
     -
     -
     -
     -
     -
     -
     -
   * - several: from input ports + clock gate enables
     - 1
     - 5
     -
     -
     -
     -
     -
     -
     -
   * - all hold buffers, all paths
     - 1346
     - 7712
     - 0.586
     - 0.235
     - 0.116
     - 0.583
     - 0.233
     - 0.115
     -

Release 2.0
-----------

``make handoff`` writes release 2.0's views from the 112-lane grade's final
layout (run 43's, rebuilt bit for bit in the working build) with the same
commands, and adds two tables beside them: the hold buffers by path class and
corner (``murter_rft_hold.rst``, from ``make hold-table``) and the spare
cells (``murter_rft_spares.rst``, from ``make spare-check``). ``make
handoff-check`` reads all 18 back, the tables included, and ``make
handoff-check-bad`` finds a narrow LEF, a moved pin, a cut SPEF, a hold table
over its limit and a spare table without cells. Outline and pins are release
1.0's, so the LEF has the same size and pin shapes as release 1.4's. The
netlist holds 11,690 scan flops, 11,538 on the chains and the 152 spare flops
off them. The read-back:

.. code-block:: text

   view netlist  murter_rft.v: 437,641 instances, 68,698 with timing (7 SRAMs, 11,690 scan flops) and 368,943 fill and tap cells, 54,264 nets, 165 ports
   view sdc      murter_rft.func.sdc: 3 clocks, 170 check_setup warnings at every corner, all expected
   view sdc      murter_rft.shift.sdc: 1 clock, 167 check_setup warnings at every corner, all expected
   view spef     murter_rft_ss_100C_1v60.spef: 54,052 nets, 0 loaded drivers without parasitics (243 tie cells and 2202 unloaded outputs have none)
   view spef     murter_rft_tt_025C_1v80.spef: 54,052 nets, 0 loaded drivers without parasitics (243 tie cells and 2202 unloaded outputs have none)
   view spef     murter_rft_ff_n40C_1v95.spef: 54,052 nets, 0 loaded drivers without parasitics (243 tie cells and 2202 unloaded outputs have none)
   view timing   func: ss setup +0.610, ss hold +0.636, tt setup +2.070, tt hold +0.265, ff setup +2.385, ff hold +0.136 ns
   view timing   shift: ss setup +4.063, ss hold +0.636, tt setup +13.366, tt hold +0.265, ff setup +16.570, ff hold +0.136 ns
   view lef      murter_rft.lef: 2812.78 x 1881.36 um, 165 signal pins on met2 and met3, power on met5, 8 obstructions (8 over the whole block: nwell pwell li1 met1 met2 met3 met4 met5)
   view lib      murter_rft_ss_100C_1v60.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view lib      murter_rft_tt_025C_1v80.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view lib      murter_rft_ff_n40C_1v95.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view model    func port slacks of the block as one cell: ss hold in +1.098 out +4.160, tt hold in +0.521 out +2.060, ff hold in +0.322 out +1.237 ns, at most 0.002 ns from the netlist's, 15 check_setup warnings, all expected
   view outline  murter_rft.lef: 165 of 165 signal pins at the outline table's shapes
   view gds      murter_rft.gds: top murter_rft, box 0 0 2812.78 1881.36 um, 51 layer/datatype pairs, 7 SRAMs, 437,634 standard cells of 208 kinds, 0 empty cells
   view hold     murter_rft_hold.rst: 1,466 hold buffers, 1.18% (at most 8%), 15 path classes
   view spares   murter_rft_spares.rst: 152 clusters, 2128 cells, 2.37%, 14 kinds
   handoff-check PASS: 18 views in build/fast/handoff read without error

Release 2.1
-----------

``make handoff`` writes release 2.1's views from run 44's layout (the working build, whose final DEF
run 44 rebuilt bit for bit) with the same commands and the same two tables, and ``make
handoff-check`` reads all 18 back. Outline and pins are release 1.0's. The netlist holds 11,694 scan
flops, 11,539 on the chains and the 155 spare flops off them. The read-back:

.. code-block:: text

   view netlist  murter_rft.v: 438,850 instances, 74,666 with timing (7 SRAMs, 11,694 scan flops) and 364,184 fill and tap cells, 61,227 nets, 165 ports
   view sdc      murter_rft.func.sdc: 3 clocks, 173 check_setup warnings at every corner, all expected
   view sdc      murter_rft.shift.sdc: 1 clock, 170 check_setup warnings at every corner, all expected
   view spef     murter_rft_ss_100C_1v60.spef: 61,014 nets, 0 loaded drivers without parasitics (246 tie cells and 2237 unloaded outputs have none)
   view spef     murter_rft_tt_025C_1v80.spef: 61,014 nets, 0 loaded drivers without parasitics (246 tie cells and 2237 unloaded outputs have none)
   view spef     murter_rft_ff_n40C_1v95.spef: 61,014 nets, 0 loaded drivers without parasitics (246 tie cells and 2237 unloaded outputs have none)
   view timing   func: ss setup +0.351, ss hold +0.663, tt setup +2.076, tt hold +0.281, ff setup +2.385, ff hold +0.147 ns
   view timing   shift: ss setup +3.932, ss hold +0.663, tt setup +13.392, tt hold +0.281, ff setup +16.608, ff hold +0.147 ns
   view lef      murter_rft.lef: 2812.78 x 1881.36 um, 165 signal pins on met2 and met3, power on met5, 8 obstructions (8 over the whole block: nwell pwell li1 met1 met2 met3 met4 met5)
   view lib      murter_rft_ss_100C_1v60.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view lib      murter_rft_tt_025C_1v80.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view lib      murter_rft_ff_n40C_1v95.lib: 327 arcs (76 clock-to-output, 118 hold, 3 late insertion, 3 early insertion, 3 period, 121 setup, 3 pulse width), none on scan_clk scan_en scan_mode
   view model    func port slacks of the block as one cell: ss hold in +1.467 out +4.173, tt hold in +0.804 out +2.091, ff hold in +0.470 out +1.247 ns, at most 0.003 ns from the netlist's, 15 check_setup warnings, all expected
   view outline  murter_rft.lef: 165 of 165 signal pins at the outline table's shapes
   view gds      murter_rft.gds: top murter_rft, box 0 0 2812.78 1881.36 um, 51 layer/datatype pairs, 7 SRAMs, 438,843 standard cells of 194 kinds, 0 empty cells
   view hold     murter_rft_hold.rst: 1,339 hold buffers, 0.97% (at most 8%), 14 path classes
   view spares   murter_rft_spares.rst: 155 clusters, 2170 cells, 2.30%, 14 kinds
   handoff-check PASS: 18 views in build/fast/handoff read without error
