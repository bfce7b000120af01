Murter-RFT physical design
==========================

``murter_rft`` is one flat sky130hd block with seven 512 x 32 SRAMs
(sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.54 um) around a band of
standard cells. This note gives the sizes and margins of the floorplan and how
we derived them. The tools behind each make target are listed in
``tools/README.rst``.

Outline
-------

The core is sized from the synthesized netlist at 46% utilization and made 1.5
times wider than tall. For the frozen netlist::

   core area = (standard-cell area + 7 x 683.1 x 416.54 um2) / 0.46
             = (399,148 + 1,991,769) / 0.46 = 5.20 mm2
   height    = sqrt(5.20 mm2 / 1.5) = 1,861 um, width = 2,792 um

``flow/floorplan.tcl`` computes this from the netlist on every run and rounds
the height to whole rows (2.72 um). On the final netlist (399,148 um2 of
standard cells) the run gives a core of 2,792.7 x 1,860.5 um (684 rows) with a
10 um margin to the die, so the die is 2,812.8 x 1,881.4 um, 5,291,852 um2
against the 5,300,000 um2 that the specification allows, and the outline is
1.50:1.

Since release 1.2 the outline is frozen at release 1.0's, because the chip
has placed the block and routes to its pins. The netlist of the folded sources
gave a core one site narrower (2,792.20 um, die 2,812.32 x 1,881.36 um, run
20), and the pin placer, which reads the placement, moved 72 of the 165 signal
pins along their edges, so the baseline and the 1.2 layouts up to run 27 did
not fit the chip's footprint of the block. The floorplan now takes the core
width (2,792.66 um) from the settings and the SRAM places and every signal
pin from ``flow/outline.txt``, which ``scripts/outline_table.py`` wrote from
release 1.0's layout. ``make check-floorplan`` holds the floorplan to that
table to the nanometre, and ``make handoff-check`` the hand-off LEF. The east
strap ends then meet the chip's feed points, which sign-off's IR check reads
at x = 2,811.98 um.

Up to run 11 the script chose the row count so that the SRAM top edges sat
0.8 um above a multiple of 6.9 um, a rule carried over from an earlier sky130
block. We looked for the grid behind it and found none. The rows (2.72 um), the
routing tracks (met1 0.34, met2 0.46, met3 0.68, met4 0.92, met5 3.4 um), the
strap pitches (150 and 100 um) and the SRAM's own pin grid (0.68 um from its
origin) do not divide 6.9 um, except the met2 tracks (15 x 0.46 um), which run
upright and do not care where an edge sits in y. Since 6.9 um is 0.10 um more
than ten met3 pitches, the rule put the met3 pins at a different place against
the tracks for every multiple it hit. We dropped it.

What does matter in y is the flat SRAMs' port pins on met3, which is routed
horizontally. They are 0.38 um high, at 0.68k + 0.19 um from the macro origin
in every flat orientation, and a met3 track (0.34 + 0.68k um from the die
origin) that misses a pin reaches it only off track. The script therefore moves
each flat SRAM by up to 0.68 um into the core until its origin sits at 0.15 um
above a multiple of 0.68 um, so that the tracks run through the middle of every
met3 pin, and stops if a pin is more than 5 nm off. The upright SRAMs turn these
pins across the tracks and need nothing. At global route (run 15) the layout
has no overflow on any layer and its tightest area is 88% full, against no
overflow and 83% in run 11.

.. image:: layout_placed.png
   :width: 480
   :alt: cell density of murter_rft after detailed placement, run 16

The picture shows the cell density after detailed placement in run 16, red
for dense and blue for empty rows. The logic gathers in one block between the
SRAMs, and the crossing region at the core centre, which global placement fills
to 30% only, shows as the lighter patch inside it.

The south row sets the least width: two upright SRAMs, two flat ones, three
60 um channels and the two tie-off bands at the ends need
2 x (683.1 + 416.54) + 3 x 60 + 2 x 20.24 = 2,420 um. The script stops if the
derived core is narrower than that, or too low to leave a band above the
upright SRAMs.

SRAM placement
--------------

Port 0 has its data pins on the macro's bottom edge and its control pins
(clk0, csb0, web0, addr0[8:2]) on its left edge, 40 to 185 um from the bottom.
Port 1 is tied off, and its pins sit on the top and right edges. Both port 0
edges must face the logic, so the orientations follow from the corner each
SRAM takes.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation (DEF)
     - data pins face
     - control pins face
   * - u_tx_sram0
     - north row, west
     - FN
     - south
     - east
   * - u_tx_sram1
     - north row, middle
     - N
     - south
     - west
   * - u_tap_sram
     - north row, east
     - N
     - south
     - west
   * - u_err_sram0
     - south-west corner, upright
     - FE
     - east
     - north
   * - u_err_sram1
     - south row, west of the clock channel
     - FS
     - north
     - west
   * - u_err_sram2
     - south row, east of the clock channel
     - FS
     - north
     - west
   * - u_err_sram3
     - south-east corner, upright
     - E
     - west
     - north

Note that the plan's R0 for u_tx_sram0 and R90 for u_err_sram0 would put the
control pins of those two against the core edge (west and south). We mirror
them instead (FN and FE), which keeps both SRAMs flush with the core edge and
their tied-off edges outward.

Port 1 is tied off by one tie cell for each pin (csb1 high, clk1 and addr1
low). Every SRAM keeps a band of rows between its tied-off sides and the core
edge, so that those tie cells are placed right beside their pins. The band is
the tie-off margin of 20 um rounded up to whole rows at the top and bottom
(8 rows, 21.76 um) and to whole sites at the sides (44 sites, 20.24 um). It
must not be narrower, because rows under 14 um beside a macro get no taps. Up
to run 09 the SRAMs sat flush with the core edge, and the tie wires of clk1 and
csb1 ran up to 420 um on met4 through the die margin, which no diode can bring
under the antenna limit. With the band they are under 30 um (run 10). Edges
with used pins face a channel of at least 60 um, and every tie-off edge keeps
at least 20 um to the core edge or the next SRAM. The narrow channel
between u_err_sram1 and u_err_sram2 (60 um) is a hard placement blockage with
its taps removed, and a 60 um soft blockage lines every edge with used pins.
The wider gaps in both rows (190 to 375 um) hold logic.

The tap cells stand every 27.6 um in each row, offset by half of that from
one row to the next. A row that a macro or its halo cuts into pieces can leave
a piece, or the end of a row, farther than that from its last tap, and
sign-off wants every cell within 15 um of a tap on both of its wells. After
the taps are placed, the floorplan script walks each row and puts one more tap
into every stretch of it that lies more than 14 um from a tap of the same row.
The first layout of the sources with release 1.1's function placed a buffer
into such a piece south of u_err_sram2, 26 um from its nearest tap.

Pins
----

Release 1.0's pin placer put each interface on the edge nearest its logic,
and the outline table keeps its result:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - where
   * - cap_*
     - west
     - above u_err_sram0, below u_tx_sram0
   * - tap_*
     - east
     - above u_err_sram3, below u_tap_sram
   * - ring_*
     - north
     - between u_tx_sram1 and u_tap_sram
   * - clk_dsp, clk_sym, clk_ring, scan_clk
     - south
     - middle of the clock channel (12 um wide)
   * - rst_*, scan_mode, scan_en, scan_in, scan_out
     - south
     - the rest of the clock channel

Signals route on met1 to met4, and pins are on met2 (south and north) and met3
(west and east).

Power grid
----------

The grid has met1 rails on the rows, met4 straps up (1.6 um wide, 150 um
pitch) and met5 straps across (1.6 um, 100 um pitch). met5 runs over every
SRAM. The flat SRAMs' met4 rings are vertical, so every met5 strap lands on
them. The upright SRAMs' rings turn horizontal, and a crossing strap would miss
them, so the met5 pattern starts on their bottom ring bars (VGND 2.23 um and
VPWR 5.63 um above the SRAM's lower edge, one band above the core bottom). The grid is fed at the met5 strap ends on
the west and east edges, and those points are the sources for the IR check.

We sized the straps for 3% (54 mV) static drop per rail. The power is an
estimate: the placed netlist gives 30.4 mW at tt with default activity, and we
add 5 mW for each SRAM that the burst accesses (all seven), so about 65 mW or
36 mA. Spread over the core that is J = 6.8e-9 A/um2. A met5 strap of pitch p
and width w, fed at both ends of a core of width X, drops at its middle::

   V = J x R(met5) x X^2 x p / (8 w)
     = 6.8e-9 x 0.0151 ohm x (2,793 um)^2 x 100 / (8 x 1.6) = 6.3 mV

The met4 straps (150 um apart, each collecting 100 um of met5 pitch) and the
met1 rails add well under 1 mV, so the estimate is about 0.4% of the supply,
which leaves room for the power estimate to be eight times too low. The met4
straps take about 2.5% of the met4 tracks.

Port budgets and board side
---------------------------

The func port delays count from the clock at the block pin. Inputs are driven by a
sky130_fd_sc_hd__buf_4, a mid-size driver (drive 4) that stands for the buffer
of the neighbouring block, and outputs see 15 fF, which is a neighbour's input
pin and about 80 um of wire.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input min / max (ns)
     - output min / max (ns)
   * - cap_*
     - func
     - clk_sym
     - 2.0 / 7.2
     -
   * - tap_ack, tap_rdata
     - func
     - clk_sym
     - 0.0 / 7.2
     -
   * - tap_req, tap_we, tap_addr, tap_wdata
     - func
     - clk_sym
     -
     - -0.3 / 8.0
   * - ring_*
     - func
     - clk_ring
     - 0.0 / 20.0
     - 0.0 / 20.0
   * - scan_in
     - func
     - clk_dsp, bounded to 12 ns
     - 0.0 / 0.0
     -
   * - scan_out
     - func
     - bounded to 12 ns
     -
     -
   * - scan_en, scan_in, and every functional port
     - shift
     - scan_clk
     - 8.0 / 16.0
     - 0.0 / 16.0

In shift mode the tester changes inputs 8 to 16 ns (20 to 40% of scan_clk)
after the edge and strobes outputs 16 ns before the next one. These budgets
count from the mean arrival of scan_clk at the registers, as the sign-off
configuration states them. Once the tree is built the shift SDC refers them to
the register clock pin nearest that mean (``constraints/clock_reference.tcl``),
about 3.8 ns after the pin at ss. The reset ports
are asynchronous and bounded (3 ns in func, where only the synchronizers see
them, 20 ns in shift, where they reach every register through the bypass).

The SRAM views drop the macro's 0.04 ns transition limit on addr0 and wmask0.
The block-wide max transition of 0.5 ns stands in for it. A buf_4 at ss drives
a macro pin and 300 um of wire in 0.27 ns.

Scan
----

After the floorplan every flop outside the SRAM wrappers is remade as its scan
twin (dfxtp, dfrtp, dfstp to sdf*, edfxtp to sedfxtp_1). The wrappers' read
registers stay out, because in scan mode they capture a deselected macro. After
global placement eight chains of about 1,085 flops are stitched in a serpentine
over 100 um bands, ordered by clock tree (ring, sym, dsp). A dlxtn_1 lockup
latch on the launching tree sits at each change of tree (two in all), and no
chain ends on a synchronizer's first stage. scan_en gets a two-level tree of
buf_8 cells, 24 loads each.

Clock trees
-----------

The integration notes ask for clk_sym and clk_dsp to reach their registers 3.0
to 3.5 ns after the block pins at ss, to line up with the neighbours' 3.2 ns
trees. We aim every tree at 3.25 ns, the middle of that window, measured at ss
without the 5% OCV derate. The late derate then gives at most
1.05 x 3.25 = 3.41 ns and the early one at least 0.95 x 3.25 = 3.09 ns, both
inside the window, as long as the skew within a tree stays small.

The tree builder alone reaches the registers sooner, because the die is small
against the delay of a clock buffer at ss (0.35 to 0.5 ns a stage)::

   clk_dsp   8,251 registers  2.93 to 3.01 ns   (seven to eight levels)
   clk_sym     465 registers  2.68 to 2.71 ns
   clk_ring    185 registers  2.19 to 2.21 ns

``flow/cts.tcl`` therefore puts a short line of delay cells between each clock
mux and the root of its tree. The lines are sized from the built trees, not
typed in: a cell is added, it and the cell before it are tried in every size of
the list in ``flow/settings.tcl``, and the pair that brings the mean arrival
closest to target is kept. The line ends when one more cell would not bring it
closer (or within 20 ps). Each tree has its own target:

* clk_dsp aims at 3.30 ns over the registers of its own tree. Its registers
  spread about 0.3 ns, mostly below the mean, so 3.30 ns rather than 3.25 ns
  centres the earliest and the latest in the window (run 13),
* clk_sym and clk_ring aim at the mean of clk_dsp, so that all three trees meet
  under scan_clk in shift mode,
* the crossing branches (below) aim at the mean of clk_dsp too.

The clock muxes are locked at the clock pins before the trees are built. The
tree builder otherwise moves them toward the middle of their trees, and in the
first run (run 01) that left scan_clk 0.35 ns apart at the three trees.

Crossings between clk_sym and clk_dsp have a 4 ns setup window and are held at
ff on the aligned edge, so the launch and capture registers of each crossing
path must be clocked within 0.1 ns of each other at ss. The 141 register pairs
are found from the timing graph (every flop-to-flop path between the two
clocks), and the clock reports list the largest offset of any pair.

Up to run 11 both ends of a pair hung on the leaves of their own tree, and the
clk_sym line matched the mean of the crossing registers only. The beat handoff
spreads its 89 pairs over most of the die, and its clk_dsp ends sat on lightly
loaded, early leaves of the big clk_dsp tree, so the worst pair stayed 0.146 ns
apart (run 13). We now clock the crossings by construction:

* Placement puts all 282 crossing registers into one region at the core centre
  (242 x 121 um, their area at 30% density, open to other cells), so that the
  two ends of every pair sit side by side and all pairs sit together
  (``flow/place.tcl``).
* After the tree builder has run, the crossing registers leave their trees for
  two branches of their own, one a clock, built as mirror images
  (``build_crossing_branches`` in ``flow/clocks.tcl``). Each group of at most
  eight registers a clock gets a leaf pair, the same cell on both clocks, placed
  together. The leaves are grouped by halving across the longer side into
  middle pairs of at most four, level by level, up to a single pair, which a
  root pair by the two clock muxes drives.
* Level by level from the top, each pair takes the cell, the same on both
  clocks, that brings its registers to the earliest arrival that every pair of
  the level can reach, with the leaves kept to 150 ps of slew. A line of delay
  cells between each mux and its root, again the same cells on both, brings the
  branches to the clk_dsp mean.
* Timing repair leaves the branch cells and nets alone (dont_touch).

Both ends of a pair are then driven by the same cells at the same places with
the same loads, at every corner alike. What is left is the difference between
the two clock pins and muxes, which is common to all pairs, and the routing of
the short wires inside the region. The ECO sizes the two root cells once more on
extracted wires after hold repair, which takes out the common part. In run 15
this gave 0.012 ns at the tree stage and 0.027 ns on the final layout.

Routing moves the trees by up to 0.2 ns against the placement estimate, so the
ECO stage sizes the lines again on extracted wires, in rounds that each end with
routing and extraction. The first round also balances the branch levels again.
The rounds end when a round changes no cell, and six rounds that still change
cells stop the flow. The ECO legalizes with every unchanged cell locked, since a
clock buffer that moves has its whole branch routed again.

The final layout (run 15, ``make clock-report``) measures, at ss without
derates:

.. list-table::
   :header-rows: 1

   * - tree
     - registers
     - earliest to latest
     - mean
     - spread
   * - clk_dsp (func)
     - 8,410 and 7 SRAM pins
     - 3.157 to 3.467 ns
     - 3.332 ns
     - 0.310 ns
   * - clk_sym (func)
     - 466
     - 3.205 to 3.380 ns
     - 3.324 ns
     - 0.175 ns
   * - clk_ring (func)
     - 187
     - 3.188 to 3.330 ns
     - 3.321 ns
     - 0.142 ns
   * - scan_clk (shift)
     - 9,063 and 7 SRAM pins
     - 3.839 to 4.149 ns
     - 4.013 ns
     - 0.310 ns

The 141 crossing pairs lie within 0.027 ns of each other at ss (0.018 ns at
tt, 0.010 ns at ff). scan_clk passes an extra clock buffer at its pin, which
puts the shift trees about 0.7 ns later than the func ones.

Clock gates of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a burst gate at the root of the clk_sym and the clk_dsp tree
(plan, Power between bursts). They change where each tree's delay goes, not
what it must reach: every clk_sym and clk_dsp register, gated or not, is
clocked 3.0 to 3.5 ns after its pin at ss, within 0.6 ns of the others of its
tree, and every crossing pair within 0.1 ns.

* Each burst gate takes the strongest size of the gate cell and is placed
  beside its clock mux in the south channel, then locked, as the muxes are.
  The tree builder builds the gated tree from the gate's output, as it built
  it from the mux before, and the root delay line goes between the mux and the
  gate. What the gate adds to the path (about 0.3 ns at ss) comes out of the
  line, which is sized from the built tree as before.
* The clk_sym and clk_dsp registers that keep running and do not cross
  (reset synchronizers, reset-state chains, the handoffs' other registers and
  the burst enables, 27 in all) join the crossing registers. The floorplan
  puts them in the crossing region, and the tree step hangs them on the
  mirrored crossing branches, which no gate stops and whose line brings them
  to the mean of the gated trees. A clk_sym or clk_dsp register that traces to
  its clock mux through no gate cell is found this way, so no list of names
  is kept. clk_ring keeps its own tree.
* The capture gate, below the clk_sym burst gate, is placed by the placer
  among the capture registers, and the tree builder balances the branch
  below it with the rest of the gated clk_sym tree, as it does the 15 gates
  of release 1.1 in clk_dsp.
* The crossing branches are built as before, with the added registers as
  further leaves of the groups that they fall into. The mirror pairs take the
  same cells on both clocks, so the crossing offset still rests only on their
  wires, and the clock report gives it at ss, tt and ff for every layout.

In shift, scan_mode opens every gate through its test enable. A gated and
an ungated branch of one tree are the same clock, balanced as one tree, and
need no lockup latch between them.

The SRAM clock pins sit behind their clock gates, and the tree balances them
with the flops. On the final layout (run 15) they are clocked 3.23 to 3.39 ns
after the pin, against a mean of 3.33 ns for the clk_dsp registers, so no SRAM
is clocked more than 0.10 ns early.

The tree builder's own latency moves by up to 0.6 ns from one placement to the
next (run 08), and the lines can only add delay. The stage therefore tries
five cluster sizes, each on the placed design and taken back, and builds the
one whose slowest tree comes soonest. The trees aim at 150 ps of slew at the
register clock pins at ss, since sign-off allows 150 ps at tt and the builder's
own aim of 163 ps left 657 pins over that.

Timing repair
-------------

After the trees are built the SDCs are read again with ``::clock_tree_built``
set, so every clock is propagated, and both modes are loaded at once: func in
the scenes ss, tt and ff, and shift in ss_shift, tt_shift and ff_shift. Setup is
repaired with 0.1 ns in hand and hold with a margin of 0.1 ns, in all six
scenes, after the tree, after global routing and in the ECO. The SRAM views of
each corner are the derived ones.

Most hold buffers sit on the port paths. tap_ack and tap_rdata may change 0 ns
after the clk_sym edge at the pin, while the registers are clocked 3.25 ns
later, so each of those 17 inputs needs about 3.3 ns of delay at ss. The
capture bus (2.0 ns earliest) and the ring inputs (0 ns) need the same kind of
padding. The requirement is that hold buffers take at most 8% of the
standard-cell area. The timing reports of the route and ECO stages give their
share, which is about 1%.

Routing
-------

Signals route on met1 to met4, and the power grid uses met4 and met5. Global
routing cuts the capacity of met1 by 45%, met2 by 35% and met3 and met4 by 10%,
because the rails and cell pins crowd the two lower layers. With these
adjustments the first routes overflow by 2,000 to 2,400 tracks around the SRAM
channel mouths, and the router clears that within three extra passes, so the
tightest place ends at 79 to 80% of what detailed routing can fill. Detailed
routing then ends with no violation.

Every input gets a buffer at its pin before timing repair, so that no long wire
hangs on a port with no diffusion to drain it. Antenna diodes are added after
global routing. The router's own antenna check reads the met3 and met4
side-area ratios three to eight times lower than sign-off's check does, so the
repair starts at a tenth of each limit. That adds about 8,000 diodes (diode_2),
mostly on long nets into hold buffers and SRAM pins.

Diodes can't cure a long wire that ends at one small gate, because each
diode_2 raises the side-area limit by only 174. The ECO therefore takes
sign-off's antenna report of the routed layout and puts a buf_8 in front of
each gate it names, which divides the ratio by the ratio of the gate areas
(0.74 against 0.126 um2 for a hold buffer). Tied pins of SRAM port 1 get no
buffer. Their tie cells stand in the band beside the pin, so the wire is short
and a diode covers it.

Fill cells (fill_1 to fill_8) close the rows after routing. They carry no
metal but the rails, so they cannot break spacing to the wires.

ECO stage
---------

``flow/eco.tcl`` starts from the routed layout and its extracted parasitics.
When ``make signoff-spef`` has kept sign-off's parasitics of that same layout,
they are used instead, and a stamp of the DEF tells the two apart. The stage
puts in the antenna buffers, resizes the delay lines and balances the crossing
branches in rounds, repairs setup, hold and slew in both modes, routes the
repairs, sizes the crossing roots, and routes again. A delay line cell is
kept only where the slew on the nets of its line stays within 0.45 ns at ss,
since the slowest delay cells that meet the insertion target can leave the
tree's root buffer with a slow edge (0.71 ns on the first layout of the sources
with release 1.1's function). The electrical repair runs once more after the
hold repair, and hold after it, because a small hold buffer was left driving
a long wire at 0.89 ns on that layout. Each time it legalizes
with the unchanged cells locked, destroys the wires of every net whose cells
are new or changed, and routes those nets again. The stage takes about three
minutes.

The scan_mode port is held by case analysis in both modes, so the timer sees no
transition on its tree (every clock gate's test enable and the reset bypass).
Each electrical repair after the tree lifts that case analysis, repairs, and
sets each mode's value back. Without that the test enables saw a 2.9 ns slew at
ss.

Antenna fix stage
-----------------

The ECO's hold repair puts in cells after its antenna buffers, which were
chosen from sign-off's report of the routed layout, so a new long wire into a
small hold buffer can break the side-area rule (run 30: one net on met3 at a
hold buffer, ratio 3,097 against at most 2,774). ``flow/antenna_fix.tcl`` is
the last stage. ``make fix`` first runs sign-off's antenna check on the ECO
layout and keeps its report with a stamp of the DEF that it judged. The stage
puts a buf_8 in front of each gate that the report names, legalizes with the
other cells locked, routes only the new and touched nets again, fills the rows
and extracts the three corners. The stage reads the clocks propagated, as the
ECO does. On the release layout it added one buffer and routed two nets again,
and setup and hold were unchanged (run 32: +0.439 ns at ss and +0.090 ns at ff
in the flow's report, +0.530 and +0.074 ns in sign-off's). Without a miss in
the report the ECO layout is saved as it is.

Spare cells
-----------

The base layers are frozen from this release on, so a later fix has to be made
in metal only, by rewiring cells that are already on the die. For that the
layout carries clusters of spare cells, 14 cells each, spread so that every
standard cell of the function has a complete cluster within 150 um (145
clusters on the release layout). The stage ``flow/spares.tcl`` (``make
spares``, database ``3_spares``) places them after global placement and chain
stitching, and detailed placement legalizes them with the rest. Every spare
input is tied low to the tie cell of its own cluster and every output is left
open. The spares sit on no scan chain and no
clock net, and the gates and tie nets are ``dont_touch`` so that repair leaves
them alone. Contents, reach and places are given once, in the plan table
``flow/spares.txt``, which the stage and ``make spare-check`` both read.

What a fix needs
~~~~~~~~~~~~~~~~

A metal-only fix here is a small change of logic: a wrong term in an enable, a
missing qualifier on a crossing or reset path, or a counter that needs one more
state. We plan for up to about 30 gates and four flops with asynchronous reset
in any one unit, or a few gates on a reset or crossing path, in clk_sym or
clk_dsp. A change the size of release 1.1's (18 new and 41 changed registers,
788 cells) is beyond spares and needs a new base.

The table gives the units that the plan names, their clock and their registers
on the final layout of run 34, and how many clusters stand within 150 and 250
um of the middle of their registers. Each cluster holds 11 gates, one flop and
one clock gate, so the seven or more clusters within 250 um give every unit at
least 77 gates, seven flops and seven clock gates, with wires no longer than
those of the routed design.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - registers
     - with asynchronous reset
     - clusters within 150 um
     - clusters within 250 um
   * - u_engine
     - clk_dsp
     - 7,753
     - 154
     - 4
     - 9
   * - u_capture
     - clk_sym (capture gate)
     - 267
     - 69
     - 4
     - 7
   * - u_rate_buffer
     - clk_sym and clk_dsp
     - 274
     - 2
     - 2
     - 8
   * - u_writeback
     - clk_sym
     - 49
     - 4
     - 2
     - 7
   * - u_ring
     - clk_ring
     - 193
     - 120
     - 4
     - 7
   * - u_handoff_command, u_handoff_reply
     - crossing
     - 100
     - 0
     - 3
     - 9
   * - u_tap_store
     - clk_dsp
     - 97
     - 16
     - 3
     - 7
   * - u_window_writer
     - clk_dsp
     - 112
     - 24
     - 3
     - 8

The reset synchronizers, the crossing registers and the burst enables sit in
the crossing region at the core centre, which has a cluster of its own, and
the reset and clock pins enter beside the clock muxes at the middle of the
south edge, which has another.

Cluster contents
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - area (um2)
     - for
   * - inverter, inverter_strong
     - inv_1, inv_2
     - 1 each
     - 3.75, 3.75
     - polarity, and driving a longer new wire
   * - buffer, buffer_strong
     - buf_1, buf_2
     - 1 each
     - 3.75, 5.00
     - splitting a load, and a longer new wire
   * - nand, nor
     - nand2_1, nor2_1
     - 1 each
     - 3.75 each
     - added or removed terms
   * - aoi, oai
     - a21oi_1, o21ai_1
     - 1 each
     - 5.00 each
     - an enable with a qualifier in one cell
   * - mux
     - mux2_1
     - 1
     - 11.26
     - a select or a hold loop
   * - xor
     - xor2_1
     - 1
     - 8.76
     - a parity, compare or toggle bit
   * - delay
     - dlygate4sd1_1
     - 1
     - 8.76
     - hold on a new short path
   * - flop
     - sdfrtp_1
     - 1
     - 31.28
     - a new state bit with asynchronous reset
   * - clock_gate
     - sdlclkp_1
     - 1
     - 18.77
     - a gated branch, with scan_en on its test enable like every gate here
   * - tie
     - conb_1
     - 1
     - 3.75
     - the low level for every input of the cluster
   * - cluster
     -
     - 14
     - 116.37
     -

Every input is tied low. A flop with RESET_B low is held in reset, and with
CLK low it sees no edge, so Q stays at 0 whatever the other inputs do. The
clock gate with CLK, GATE and SCE low stays closed, and every gate settles to
a fixed output. No pin needs the high level, so the HI output of the tie cell
stays open. We chose one cell of each kind over two of the common ones, and
the strong inverter, the strong buffer and the delay cell one size below the
first choice (inv_4, buf_4, dlygate4sd3_1). The clusters placed for reach
along the die edges and channels cost as much as those in the logic, and with
the larger cells or a second NAND2 and NOR2 the spares took 3.1% of the
standard-cell area at the detailed placement. A wire longer than a buf_2 can
drive is split over the buffers of two clusters.

Where the clusters go
~~~~~~~~~~~~~~~~~~~~~

The stage places clusters by rule first and then for reach. Every position is
found from the placed design, not typed in.

* The crossing region (``crossing_cluster``) gets a cluster at its centre.
  Its cells join the region's group, because the legalizer keeps other cells
  out of the region.
* The clock muxes get a cluster beside them, where the tree stage later puts
  the two burst gates.
* Each unit of the plan gets a cluster among its registers (the middle 80% of
  them in x and y), unless one is there already.
* Each SRAM gets a cluster 70 um in front of the middle of its data pins, past
  the 60 um soft strip, where the wrapper registers sit.
* Each other clock gate gets a cluster where it stands and one where the tree
  builder will put it, at the middle of the clock pins it drives, unless one
  stands within 60 um. With 80 um, the builder put u_capture_gate 125 um from
  the nearest cluster. In release 1.2 the builder moved the SRAM gates to the
  SRAM clock pins, up to 930 um from their place after placement, and the lane
  group gates by 200 to 420 um.

The rest are placed for reach. The targets are every placed cell, every signal
pin of the block, every connected SRAM pin, and points along both L-shaped
routes of every connection longer than 140 um, since input buffers, hold
buffers, the SRAMs' tie cells, diodes and repair buffers land there in later
stages. A greedy pass on a 10 um grid takes the candidate site that reaches the
most targets within 135 um until all are reached, and then drops any cluster
whose targets are all reached twice. The 15 um under the plan's 150 um are for
legalization, which moved spare cells by 3.4 um on average and 35 um at most
in a trial on release 1.2's placement, and for cells that later stages add
outside the targets. A site within 20 um of an SRAM, a hard blockage or the
core edge counts as reaching 120 um only, because the legalizer pushes a
cluster there furthest: with 140 um for every site, a cluster beside
u_tap_sram moved 14.6 um and a router diode ended 150.7 um from it. Candidate
sites lie every 20 um along every fourth row, outside the SRAMs and the hard
blockage.

On the release netlist this gives 145 clusters, 36 by rule and 109 for reach.
Most of those for reach line the channels, the pin edges and the SRAM
corners, where the SRAMs' tie cells and the port buffers stand, and the rest
stand in the logic between the SRAMs.

Figures
~~~~~~~

Run 34, the release layout, gives these figures (``make spare-check`` on the
final DEF, and on the detailed placement of the same build).

.. list-table::
   :header-rows: 1

   * - stage
     - function cells
     - spare area
     - share of the standard-cell area
     - worst distance to a cluster
   * - detailed placement (4_detail)
     - 39,700
     - 16,872 um2
     - 3.13% (reported, not judged)
     - 140.1 um
   * - final layout (9_fix)
     - 55,752
     - 16,872 um2
     - 2.79%
     - 142.8 um (a router diode)

The stage, the legalizer and the tree builder left all 2,030 spares with the
masters and ties that the stage gave them, and no spare flop joined a tree.
The share at the detailed placement is above 3%, because the trees, hold
buffers and repairs that come after it add about 13% of cells.

The stage and the check
~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` runs between ``3_global`` and ``4_detail`` and takes about
10 s. Its settings (radius, grid, face offset, anchor margin) are under Spare
cells in ``flow/settings.tcl``. It stops if a spare pin ends on any net but
its cluster's tie net. The flop and the clock gate of each cluster are not
``dont_touch``, because the tree builder stops on a ``dont_touch`` register
(ODB-0370). Repair leaves them alone all the same. The tree stage sorts every
register by the clock mux that its clock pin traces back to and stops on one
that traces to none, so it leaves out the instances named ``spare_*``, as do
the tables of the scan capture check.

``make spare-check`` reads a DEF (the final one unless ``SPARE_DEF`` names
another) and fails unless all of these hold:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - plan
     - every spare follows ``spare_<cluster>_<kind>_<n>`` and every cluster has
       exactly the cells of the plan table
   * - places
     - a complete cluster in the crossing region, within 120 um of the clock
       muxes, in each unit's region (grown by 20 um), within 120 um of each
       SRAM's data pins and within 120 um of each clock gate
   * - reach
     - every function cell within 150 um of a complete cluster, centre to
       centre
   * - area
     - spares between 1% and 3% of the standard-cell area (function cells
       and spares, without taps, fill, decap and SRAMs), on the final DEF
   * - ties
     - every spare input on a net driven only by its cluster's tie cell (LO)
       and loaded only by that cluster
   * - outputs
     - every spare output unconnected, but the LO of the tie cell
   * - isolation
     - no spare pin on a scan chain, scan enable or clock net

The trees, hold buffers and repairs add about 13% of cells after placement,
so the area share is a target of the final layout. CI runs the check on the
detailed placement with ``SPARE_ARGS=--placement``, which reports the share
there without judging it, and judges the six other rules. It writes the spare
table for the hand-off document to ``build/checks/spare_table.rst``, and
``make handoff`` copies it into the hand-off folder. ``make spare-check-bad`` takes the cluster
beside the clock muxes out of a copy of the DEF and cuts one spare input from
its tie net in another, and passes only if the first fails on that place and
the second on that input alone. On release 1.2's final DEF, which has no
spares, the check fails on six of its seven rules.

Metal-only changes on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may alter mcon, met1, met2, met3, met4 and met5 and the
vias between them (via, via2, via3 and via4). Everything at li1 and below
stays as it is: the wells, diff, tap, poly, the implants, npc, licon1 and li1.
No cell moves, and no cell is added or removed. Signals route on met1 to met4,
and met5 carries only the power grid.

The cell pins of sky130_fd_sc_hd are on li1, and the router reaches each one
through an mcon, so we count mcon with the metal layers that may change. An
open spare output then takes a new mcon on its li1 pin, and a tied input is
freed by taking away the mcon and met1 of its tie wiring. If the chip's mask
plan freezes mcon as well, every spare output needs an mcon and a met1 landing
before the base is frozen, and this release has none.

A spare is freed from its ties in a scratch session. Its input is disconnected
from the cluster's tie net and connected to the new net, and the old wire of
the tie net is routed again among the inputs still tied. Any spare whose
output is used must have all its inputs freed or driven, since an input left
on the tie net is a fixed 0. A spare flop joins a clock by a new wire from a
leaf buffer of its domain's tree (the clk_sym or clk_dsp tree, whose leaves
stand within reach of every cluster in the logic), and its RESET_B from the
domain's synchronized reset. Its SCE goes to the local scan_en net and its SCD
and Q are spliced between two flops of the same tree, or the flop stays off
the chains and captures its D in shift, which patterns must then mask. A
splice changes that chain's length for the tester. A spare clock gate must
take its CLK from a tree net that arrives by about 3.1 ns at ss, above the
leaves: its own delay is 0.35 to 0.6 ns at ss, so a gate fed from a leaf
(3.3 ns) puts its registers at 3.67 ns or later, outside the 3.0 to 3.5 ns
insertion window.

The wires of the other nets must be held, because the router moves
neighbours and clock trunks even where their wires are FIXED or ``dont_touch``.
The session therefore reads the final DEF (a session from the database has
crashed on this), makes every net that does not change special, so that its
shapes become fixed special wires, routes the changed nets, and splices their
new wiring into a copy of the patched DEF. The patched layout is then checked
by an XOR of the frozen layers against the base GDS, which must be empty, and
by the sign-off checks and timing. A new long wire into a spare input can break
the antenna rule, and no diode can be added, so such a wire must climb to a
higher metal close to the input. The script for these steps is later work.

Release 1.4 metal-only change
-----------------------------

Release 1.4 adds the loss cause (plan, Release 1.4) to release 1.3's final
layout in metal only. The change list names every pin that changes net, and
the stages below apply it. It was written from the patched RTL and release
1.3's final netlist, and the rewired netlist is proved equal to the patched
RTL before any wire is drawn. The list, the patches and the targets named in
this section stand in release 1.4's commit 3f596be. From release 2.0 the
sources hold release 1.4's function, and the stages remain as the method for
the next metal fix: ``make metal`` takes the base DEF, its sha256, the change
list and a build folder on its command line (METAL_BASE_DEF,
METAL_BASE_SHA256, METAL_LIST, METAL_BUILD) and stops at once without them.

Change list
~~~~~~~~~~~

Six clusters around the capture unit and the ring give 30 cells, and four
tie cells give their HI output as the constant 1 of a reset pin. No other
spare of these clusters changes, so their inputs stay on the tie nets.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - cluster
     - spare
     - function
   * - area5
     - o21ai
     - cause bit 1, busy_start or (lost_now and valid_q and dsp_running),
       from _04554_ (busy_start low), _00500_ (lost_now low) and _00498_
       (valid_q and dsp_running, low)
   * - area5
     - nor2, a21oi, inv_2
     - cause bit 0, (busy_start and not window_active) or (dsp_running and
       not valid_q), the second term being net42431 (dsp_running) and
       _00498_
   * - area57
     - buf_2
     - tag_event (_04564_) repeated to the area5 mux. The writeback mux
       selects on tag_event low instead (net47408, an inv_4), with its
       inputs swapped
   * - area5, writeback
     - mux2, sdfrtp
     - u_capture.cause_latest[1] and [0], loaded on tag_event
   * - writeback, area5
     - buf_2, buf_2
     - cause_latest[0] repeated to area5, and from there to area57
   * - area49, area57
     - mux2, sdfrtp
     - u_capture.tag_cause[1] and [0], loaded on _03473_ (tag_launch)
   * - area49, area57
     - buf_2, inv_2
     - tag_cause[1] and the complement of tag_cause[0] repeated to the ring
       copy
   * - ring
     - nand2, inv_1, mux2, sdfrtp
     - u_ring.tag_copy[34]: hold on _03060_, else tag_cause[1] and _03061_
       (load), as the copy's other bits
   * - ring
     - buf_2
     - _03057_ (the live flag low) repeated to area26
   * - area26
     - nor2, mux2, sdfrtp
     - u_ring.tag_copy[33]: hold on _03060_, else tag_cause[0] and the live
       flag, which is the load term whenever the copy does not hold
   * - area26
     - buf_2
     - tag_copy[33] repeated to the ring cluster
   * - area57, ring
     - a21oi, inv_1 or inv_2
     - SR[67] and SR[66] input: the old input or net46827 (capture) and
       the copy
   * - area5, writeback, area49, area57
     - conb
     - HI on RESET_B of the four clk_sym flops, which have no reset

.. list-table::
   :header-rows: 1

   * - flop
     - clock leaf
     - RESET_B
     - splice in the chain (scan-in side, scan-out side)
   * - area5 (cause_latest[1])
     - clknet_leaf_7__00456_
     - HI
     - u_capture.lost_carry, u_capture.window_active
   * - writeback (cause_latest[0])
     - clknet_leaf_6__00456_
     - HI
     - u_capture.settle_count[2], u_capture.settle_count[1]
   * - area49 (tag_cause[1])
     - clknet_leaf_7__00456_
     - HI
     - u_capture.lost_count[7], u_capture.lost_count[0]
   * - area57 (tag_cause[0])
     - clknet_leaf_0__00456_
     - HI
     - u_capture.start_index[10], u_capture.tag_index[0]
   * - ring (tag_copy[34])
     - clknet_leaf_7__00450_
     - net37259
     - u_ring.tag_copy[5], u_ring.shift_register[35]
   * - area26 (tag_copy[33])
     - clknet_leaf_11__00450_
     - net37258
     - u_ring.step_shift[0], u_ring.shift_register[46]

The leaves are those of the trees that clock the registers beside each flop:
the capture gate's tree (_00456_) for the clk_sym flops and the ring tree
(_00450_) for the copy. Each flop joins its chain between two flops of the
same tree, takes SCE from the scan enable net of the flop after it, and
lengthens that chain by one bit.

Only five clusters lie within 160 um of the tag registers, so the sixth
flop (cause_latest[0]) sits in the writeback cluster, 220 um away. The first
list drove the long wires from the nets' own drivers and missed the 0.5 ns
slew limit at ss on eight nets (0.83 ns at worst). Every new wire of more
than about 140 um now starts at a spare buffer or a strong inverter (the
register outputs cause_latest[1] and tag_cause[1] drive 139 and 134 um
straight from their sdfrtp_1, at 0.35 ns at most). A second list drove
tag_event and cause_latest[0] over 300 um from one buf_2 each and left them
at 0.496 and 0.470 ns against the 0.5 ns limit, so cause_latest[0] is now
repeated twice and the writeback mux takes the inverted tag_event that an
existing inv_4 drives. The worst new net is then 0.35 ns at ss. SR[66]'s logic sits beside its old input, and SR[67]'s in
area57, 73 um from its a22o_1. A net that the
change routes anew loses its old wire, so the list takes no net that used
met4 in release 1.3 unless the net only gains a pin (it then keeps its
wire): two chain links of the first list (net38191 and net41690) used met4
and were replaced.

Nets changed
~~~~~~~~~~~~

The goal nets_rerouted is at most the count of nets whose pins the list
changes, 73:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wires
   * - new: cause terms, repeated nets, register inputs and outputs, copy
       terms, segment inputs, tie HI
     - 34
     - new
   * - logic nets that gain a load: _00498_, _00500_, _04554_, net42431,
       u_capture.window_active, _04564_, net47408, _03473_, _03060_,
       _03061_, _03057_, net46827
     - 12
     - kept, with a branch
   * - clock leaves, ring reset nets and scan enable nets
     - 13
     - kept, with a branch
   * - the old inputs of SR[66] and SR[67] (_02803_, _02804_)
     - 2
     - anew
   * - chain nets that lose a scan input and gain the new flop's
     - 6
     - anew
   * - tie nets of the six clusters, which lose the freed inputs
     - 6
     - anew
   * - total
     - 73
     -

No cell is left dead by the change.

The router moves wires of routed nets to make way, and on the nets that keep
their wire it did so too, a little: on the release layout (run 37) the 25
such nets lost 47.3 um of their old met1 and met2 wire, most of it on
clknet_leaf_6__00456_ and clknet_leaf_11__00450_, which it routed again
beside the new branch. The splice step
reports this figure on every run. The clock means moved by 0.002 ns or less.

The chains keep release 1.3's order with the six flops spliced in, all on
chain 0, which grows from 1,109 to 1,115 flops. ``make metal-check-scan-shift``
traces the lengths in the changed netlist and fails unless they are release
1.3's plus one flop for each spare flop of the list (a copy with one splice
undone fails, ``make metal-check-chains-bad``).

Stages
~~~~~~

In release 1.4, ``make metal`` built the change in build/eco/flow from
release 1.3's final DEF, which had to have the hash that run 34 recorded:

1. ``10_rewire`` (flow/metal_rewire.tcl) moves the listed pins and fails if a
   spare in use has a pin that the list leaves on its tie, if a net is left
   with one pin, or if any cell was added, removed, moved or resized. It
   writes the changed nets' names.
2. ``11_route`` (flow/metal_route.tcl) turns every other net into a special
   net whose shapes are its old wires, so the router takes them as fixed
   and moves none. A changed net that only gains pins keeps its wire and
   gets branches, the others lose theirs and are routed anew. New wire
   stays on met1 to met3, and antennas are cured with metal alone. The top
   routing layer stays met4, because the router routes anew every net with
   wire above its top layer.
3. ``12_metal`` splices the routed nets into release 1.3's DEF text
   (scripts/def_splice.py, which fails if the cells, pins or grid differ),
   so every other net keeps its text exactly, and then extracts and times
   the result (flow/metal_final.tcl).

Release 2.0: the 112-lane grade
-------------------------------

The grade is laid out by the same flow in its own build folder (``make final``
with GRADE fast, the default, builds in ``build/fast``). It keeps release 1.0's
die, core and every signal pin to the nanometre. Its synthesized cells and the
SRAMs fill 48.4% of the core at the floorplan, against the 46% that sized the
56-lane core, because the chip has placed the footprint and the die may not
grow. The floorplan check holds the grade to that figure within 2 points
(``PLANNED_UTILIZATION``). At sign-off the cells, taps, fill and SRAMs fill
53.8% (run 42).

The grade reads u_tap_sram on port 1, whose pins lie on the macro's north
edge (dout1, clk1, addr1[1:0]) and east edge (addr1[6:2], csb1). At release
1.0's place those edges faced the core edge across 21.9 and 20.2 um of
tie-off rows, the floorplan check failed on both, and the first detailed
placement broke the 0.0276 pF limit of dout1[17] (run 39). The macro
therefore stands (-40.48, -40.80) um from its release 1.0 place, listed in
``flow/macro_moves.txt``, which the floorplan reads and the floorplan check
holds to the nanometre. The shifts are 44 met4 and 60 met3 pitches, so the
met3 pins stay on their tracks, and the north and east channels are now 62.7
and 60.7 um. The other six SRAMs keep their places.

Three placement steps came from the grade's first layouts:

.. list-table::
   :header-rows: 1

   * - step
     - what went wrong without it
   * - every tie cell is moved to the centre of its loads before
       legalization (87 moved)
     - global placement left a tie 360 um from the reset synchronizer that
       the crossing region drew away, and its met4 wire broke the antenna
       rule (run 39)
   * - every register that an SRAM data output drives is moved just outside
       the macro, in front of its pin, before repair
     - the 32 port 1 read registers stood beside the engine, and their nets
       ran round the macro through 39 buffers (run 40)
   * - the spare planner gives port 1's data pins a face cluster, and counts
       the points of a long route that cross an SRAM at its nearest edge
     - repair put buffers in the channels of u_tap_sram up to 213 um from a
       complete cluster (runs 40 and 41)

The lanes are placed by the timing-driven placer alone, with no region. It
spreads the 16 lane groups over the band between the SRAM rows (x 738 to
2,410 um, y 511 to 1,520 um), each group in a patch of about 450 x 300 um,
with the adder tree's root and the residual register near the core centre,
about 170 um east of the crossing region, and each group's residual copy
beside its lanes (run 42). The worst paths of sign-off's report are the
accumulators' own loops, not wires between lanes.

The spare plan is release 1.3's: 152 clusters of 14 cells, 2.37% of the
standard-cell area, and every cell of the function within 150 um of a
complete cluster (run 42). The metal-only method of release 1.4 applies to
this layout as it did to release 1.3's.

Clock trees are built as in release 1.3. The grade has 11,538 scan flops in
the same 8 chains of 1,442 or 1,443 flops, 58 us of shift at 25 MHz. The
figures of run 42:

.. list-table::
   :header-rows: 1

   * - figure
     - run 38 (release 1.4)
     - run 42
   * - insertion at ss, clk_sym
     - 3.299 to 3.378 ns
     - 3.316 to 3.429 ns
   * - insertion at ss, clk_dsp
     - 3.128 to 3.421 ns
     - 3.155 to 3.422 ns
   * - crossing offset at ss
     - 0.072 ns
     - 0.045 ns over 142 pairs
   * - hold buffers
     - 1,346, 1.28%
     - 1,466, 1.18%
   * - static IR drop
     - 1.36%
     - 1.27%

Release 2.1 (run 44) is laid out by the same flow and settings, with the
same floorplan, SRAM moves and spare plan. Its RTL differs by two reset
mends, one register and an asynchronous clear, but synthesis came out
with 36,322 cells and an estimated miss of 0.46 ns where release 2.0's
netlist had 37,391 and 0.34 ns, and placement repair then added about 4,500
more buffers. The standard-cell area is 783,942 um2 (54.5% at sign-off), setup
at ss is +0.469 ns and 155 spare clusters (2.30%) keep every cell within
150 um.

Hand-off views
--------------

``make handoff`` writes into the build's ``handoff`` folder (``build/fast/handoff/`` for the grade): the GDS, an abstract LEF, a
Liberty model for each corner, the final netlist, a SPEF for each corner, both
SDCs and the derived SRAM views. Each timing model is written in a session of
its own with only that corner's libraries loaded, since with several loaded the
fast view takes the slow clock-to-output. The SDC given to it has no
``set_driving_cell`` lines, which would otherwise be counted into every arc
of the model.
