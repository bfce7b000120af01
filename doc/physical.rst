Murter-RFT physical design
==========================

``murter_rft`` is one flat sky130hd block with seven 512 x 32 SRAMs
(sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.54 um) around a band of
standard cells. This note gives the sizes and margins of the floorplan and how
we derived them. The tools behind each make target are listed in
``tools/README.rst``.

Outline
-------

The core is sized from the first synthesis at 46% utilization and made 1.5
times wider than tall::

   core area = (standard-cell area + 7 x 683.1 x 416.54 um2) / 0.46
             = (418,929 + 1,991,769) / 0.46 = 5.24 mm2
   height    = sqrt(5.24 mm2 / 1.5) = 1,869 um, width = 2,804 um

``flow/floorplan.tcl`` computes this from the netlist on every run. The height
is then rounded to whole rows (2.72 um) so that the SRAM top edges land close to
0.8 um above a multiple of 6.9 um, which routed cleanly on an earlier sky130
block. The run gives a core of 2,804.2 x 1,879.5 um with a 10 um margin to the
die, so the outline is 1.49:1.

The south row sets the least width: two upright SRAMs, two flat ones and three
60 um channels need 2 x (683.1 + 416.54) + 3 x 60 = 2,379 um. The script stops
if the derived core is narrower than that, or too low to leave a band above the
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

Every SRAM touches the core edge on its tied-off sides, since rows under 14 um
get no taps. Edges with used pins face a channel of at least 60 um, and
tie-off edges that don't touch the core keep at least 20 um. The narrow channel
between u_err_sram1 and u_err_sram2 (60 um) is a hard placement blockage with
its taps removed, and a 60 um soft blockage lines every edge with used pins.
The wider gaps in both rows (190 to 375 um) hold logic.

Pins
----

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
VPWR 5.63 um above the core bottom). The grid is fed at the met5 strap ends on
the west and east edges, and those points are the sources for the IR check.

We sized the straps for 3% (54 mV) static drop per rail. The power is an
estimate: the placed netlist gives 30.4 mW at tt with default activity, and we
add 5 mW for each SRAM that the burst accesses (all seven), so about 65 mW or
36 mA. Spread over the core that is J = 6.8e-9 A/um2. A met5 strap of pitch p
and width w, fed at both ends of a core of width X, drops at its middle::

   V = J x R(met5) x X^2 x p / (8 w)
     = 6.8e-9 x 0.0151 ohm x (2,804 um)^2 x 100 / (8 x 1.6) = 6.3 mV

The met4 straps (150 um apart, each collecting 100 um of met5 pitch) and the
met1 rails add well under 1 mV, so the estimate is about 0.4% of the supply,
which leaves room for the power estimate to be eight times too low. The met4
straps take about 2.5% of the met4 tracks.

Port budgets and board side
---------------------------

All port delays count from the clock at the block pin. Inputs are driven by a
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
after the edge and strobes outputs 16 ns before the next one. The reset ports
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
