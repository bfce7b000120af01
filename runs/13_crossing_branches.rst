Run 13: mirrored crossing branches over the spread registers
=============================================================

Run 11 signed off with one own target missed: the worst clk_sym/clk_dsp
crossing pair was clocked 0.146 ns apart at ss, against 0.1 ns. This run
records what caused it and the first fix, which missed.

Diagnosis of run 11
-------------------

``make clock-pairs`` (``scripts/checks/crossing_branches.tcl``) was run on run
11's final layout, at ss with the flow's extraction and no derates. All of the
20 worst pairs are bits of the rate buffer's beat handoff, launched by
``held_word`` on clk_sym and captured by ``dst_word`` on clk_dsp. Both ends hang
on leaves of the tree builder's trees, eleven levels deep (two delay-line cells
and nine tree levels), with nothing in common but the depth:

.. list-table::
   :header-rows: 1

   * - bit
     - offset (ns)
     - launch (clk_sym)
     - leaf cell, fanout, wire (um)
     - capture (clk_dsp)
     - leaf cell, fanout, wire (um)
     - pair apart (um)
   * - 21
     - -0.146
     - 3.200
     - inv_12, 18, 159
     - 3.054
     - buf_8, 6, 55
     - 22
   * - 22
     - -0.142
     - 3.196
     - clkinv_8, 21, 144
     - 3.054
     - buf_8, 6, 55
     - 26
   * - 23
     - -0.142
     - 3.196
     - clkinv_8, 21, 144
     - 3.054
     - buf_8, 6, 55
     - 24
   * - 30
     - -0.133
     - 3.203
     - inv_16, 12, 196
     - 3.070
     - buf_6, 6, 47
     - 22
   * - 31
     - -0.133
     - 3.203
     - inv_16, 12, 196
     - 3.070
     - buf_6, 6, 47
     - 23
   * - 29
     - -0.132
     - 3.203
     - inv_16, 12, 196
     - 3.070
     - buf_6, 6, 47
     - 25
   * - 11
     - -0.117
     - 3.194
     - clkinv_8, 19, 119
     - 3.077
     - buf_4, 7, 40
     - 19
   * - 20
     - -0.098
     - 3.200
     - inv_12, 18, 159
     - 3.102
     - buf_6, 10, 132
     - 25
   * - 19
     - -0.098
     - 3.200
     - inv_12, 18, 159
     - 3.102
     - buf_6, 10, 132
     - 23
   * - 10
     - -0.096
     - 3.194
     - clkinv_8, 19, 119
     - 3.099
     - buf_4, 7, 48
     - 19
   * - 0
     - -0.096
     - 3.194
     - clkinv_8, 19, 119
     - 3.099
     - buf_4, 7, 48
     - 19
   * - 12
     - -0.095
     - 3.194
     - clkinv_8, 19, 119
     - 3.099
     - buf_4, 7, 48
     - 18
   * - 13
     - -0.095
     - 3.194
     - clkinv_8, 19, 119
     - 3.099
     - buf_4, 7, 48
     - 25
   * - 14
     - -0.095
     - 3.194
     - clkinv_8, 19, 119
     - 3.099
     - buf_4, 7, 48
     - 24
   * - 15
     - -0.095
     - 3.194
     - clkinv_8, 19, 119
     - 3.099
     - buf_4, 7, 48
     - 24
   * - 66
     - -0.093
     - 3.188
     - clkinv_16, 9, 392
     - 3.095
     - buf_12, 8, 63
     - 13
   * - 64
     - -0.093
     - 3.188
     - clkinv_16, 9, 392
     - 3.095
     - buf_12, 8, 63
     - 18
   * - 3
     - -0.091
     - 3.194
     - clkinv_8, 19, 119
     - 3.103
     - buf_4, 7, 50
     - 17
   * - 1
     - -0.091
     - 3.194
     - clkinv_8, 19, 119
     - 3.103
     - buf_4, 7, 50
     - 17
   * - 76
     - -0.089
     - 3.192
     - inv_12, 11, 147
     - 3.104
     - buf_12, 6, 249
     - 24

The two registers of a pair sit 13 to 26 um apart, but the 89 pairs of the beat
handoff are spread from x = 364 to 2,083 um and y = 617 to 1,387 um, each pair
beside the logic of its bit. The launch registers share heavily loaded clk_sym
leaves (fanout 9 to 21, leaf wires up to 392 um) and arrive within 3.188 to
3.203 ns. The capture registers sit on lightly loaded clk_dsp leaves (fanout 5
to 10) and arrive at 3.054 to 3.104 ns, on the early side of a tree of 8,410
registers whose mean is 3.239 ns and spread 0.350 ns. The clk_sym delay line
matched the mean of the crossing registers only, so it could not reach the
spread.

Nothing after the ECO's last clock round caused the miss: the worst pair was
0.148 ns in that round and 0.146 ns at the end. The rounds did not get to the
per-register evening at all. The clk_sym line stayed 0.027 ns off its target,
outside its 0.02 ns tolerance, so each of the three rounds built the line again
from the same two cells and ended there. The loop had a count and no condition
that it could meet.

Fix tried: mirrored branches
----------------------------

The crossing registers of both clocks were taken off the built trees and
clocked from branches of their own, one a clock, built as mirror images: a leaf
pair beside each group of crossing registers (same cell on both clocks, at most
8 registers a clock), middle pairs over the leaves, a root pair by the clock
muxes, and a line of delay cells that takes the same cells on both branches
(``build_crossing_branches`` and ``size_crossing_lines`` in
``flow/clocks.tcl``). The pairs of each level are sized alike on both clocks to
bring their registers to one arrival, and in the ECO the root pair is sized
once more after hold repair to take out the common offset left by the two muxes.
The ECO's clock rounds now end when a round changes no cell, and stop the flow
after six rounds that still change cells.

On run 11's placement (the flow from the clock tree on, in a scratch build)
this gave a worst pair of 0.033 ns at ss, but clk_dsp then reached its
earliest register at 2.992 ns, outside the 3.0 to 3.5 ns window. The clk_dsp
target was raised from 3.25 to 3.30 ns, which centres that tree's registers in
the window.

The whole flow with the new floorplan then missed by far::

   clock: crossing built tree, 282 registers, mean arrival 3.674 ns, spread 0.140 ns
   clock: crossing lines of , mean arrival 3.562 ns against 3.306
   8_eco: worst crossing pair -0.233 ns, u_rate_buffer.u_handoff_beat.held_word[31] to dst_word[31]
   8_eco: dsp tree mean 3.311 ns, spread 0.590 ns
   8_eco: crossing branches mean 3.528 ns, spread 0.441 ns

The branches must reach registers spread over 2.1 x 1.4 mm, so their middle
levels drive wires of a millimetre or more (slews of 0.6 to 0.9 ns at ss), and
balancing every group to the slowest one left the branches 0.26 ns later than
the trees before any delay line. On extracted wires the two mirrored branches
then differed by 0.07 to 0.11 ns, because the router lays out two long
"mirrored" wires differently. Routing long branches alike is not something the
flow controls, so the registers themselves had to come together (run 15).

Two measurement faults were found and fixed on the way. Rebuilt delay lines
kept their cell names, so the ECO did not route their nets again and the
extraction found shorts. And resized cells were legalized with every other cell
free to move, so clock buffers next to them moved and whole trees were routed
again, which shifted clk_dsp by up to 0.2 ns from one round to the next. The
ECO now marks rebuilt cells for routing and locks every unchanged cell while it
legalizes.

.. list-table::
   :header-rows: 1

   * - figure at ss, no derate
     - run 11
     - branches on run 11's placement
     - branches, whole flow
   * - worst crossing pair
     - -0.146 ns
     - -0.033 ns
     - -0.233 ns
   * - clk_dsp mean, spread
     - 3.239, 0.350 ns
     - 3.259, 0.345 ns
     - 3.311, 0.590 ns
   * - clk_sym mean, spread
     - 3.234, 0.134 ns
     - 3.248, 0.333 ns
     - 3.408, 0.552 ns
   * - crossing branches mean, spread
     - none
     - 3.208, 0.151 ns
     - 3.528, 0.441 ns

Not kept: the timing, hold-buffer and area figures of the whole-flow build,
which was replaced by run 15 in the same build folder before they were read.
