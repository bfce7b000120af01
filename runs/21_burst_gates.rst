Run 21: first layout with the burst gates
==========================================

The RTL of release 1.2 (commit 0a913f9: burst gates at the roots of clk_sym
and clk_dsp) through the flow with the gates placed by the clock muxes and the
free-running registers on the crossing branches, from synthesis to the final
database, in a working build on 8 threads.

The floorplan found 284 crossing and 27 free-running registers for the crossing
region (12 registers of the reset synchronizers and reset-state chains, the
first live stage and the previous toggle of each of the three handoffs, and the
9 burst enable registers that do not cross; sym_burst_on and dsp_burst_on are a
crossing pair of their own), and
the tree step hung all 311 on the mirrored branches. The gated trees came out
as before: clk_dsp at 3.326 ns mean with 0.157 ns of spread after the tree,
clk_sym at 3.349 ns with 0.126 ns.

Two project checks failed on the final layout:

* ``make clock-report``: ``FAIL insertion clk_sym func ss: 3.293 to 3.509 ns,
  mean 3.365 (3.0 to 3.5)``. The latest register was a held word of the beat
  crossing, on the crossing branch. The crossing lines had been sized to
  3.413 ns against the 3.293 ns mean of the gated clk_dsp tree: the line
  grows one pair at a time and keeps the pair that comes closest, and the last
  pair (a clkdlybuf4s50_2) took it 0.12 ns past the target, which the ECO's
  trims could not take back within the 0.45 ns slew bound. The crossing lines
  now choose the pair before the newest again with it, as the root delay lines
  already did.
* ``make hold-table``: four hold buffers in no path class. Two sat between the
  cap_valid input and the clk_sym burst gate's enable (a clock-gating hold
  check), and two between the clk_sym reset synchronizer and the reset bypass
  mux, whose input is cut by case analysis in shift mode while in func the
  buffers serve the recovery and removal checks of sym_tail. The check now has
  a class for clock gate enables and passes over an input that case analysis
  cuts in one mode when the other mode gives the buffer a class. The damaged
  copy of ``hold-table-class-bad`` still fails it as it should.

Idle power
----------

``make power-spell`` on this layout gave 2.881 mW at tt over the middle 30 us
of the spell, 16.4% of the baseline's 17.541 mW (run 20):

.. code-block:: text

   clk_sym tree, above its gates                    0.5017 mW
   clk_dsp tree, above its gates                    0.6501 mW
   clk_dsp tree, clock gates                        0.0023 mW  16 gates
   clk_ring tree, above its gates                   0.1493 mW
   registers, rate buffer                           0.5874 mW  274 registers, 90 stopped
   registers, ring                                  0.1971 mW  193 registers, 0 stopped
   registers, handoff                               0.3193 mW  100 registers, 0 stopped
   registers, reset and handshake synchronizers     0.0527 mW  20 registers, 2 stopped
   registers, burst enables                         0.0334 mW  11 registers, 0 stopped
   logic                                            0.2599 mW  combinational cells, dynamic
   SRAM leakage                                     0.1239 mW  seven macros
   registers stopped: 8571 of 9094

(The burst enables were listed as "other" in this first report, before the
breakdown named them.) The clock trees above the gates are now the crossing
branches, the root lines and the clk_ring tree, and the registers that still
run are the crossing registers, the ring and the synchronizers, as the plan
expected (2.6 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (run 20)
     - run 21
   * - setup and hold at ss, tt, ff, flow's report (func)
     - +0.473, +2.135, +2.425 ns; +0.693, +0.305, +0.158 ns
     - +0.324, +2.103, +2.588 ns; +0.664, +0.295, +0.157 ns
   * - clk_sym insertion at ss
     - 3.209 to 3.420 ns
     - 3.293 to 3.509 ns (fail)
   * - clk_dsp insertion at ss
     - 3.076 to 3.482 ns
     - 3.187 to 3.478 ns
   * - crossing offset at ss
     - 0.075 ns (141 pairs)
     - 0.064 ns (142 pairs)
   * - hold buffers
     - 1,204, 1.13%
     - 1,375, 1.25%
   * - idle power at tt
     - 17.541 mW
     - 2.881 mW
   * - registers stopped between bursts
     - 6,440 of 9,083
     - 8,571 of 9,094

Not run on this layout: sign-off, scan-shift and the hand-off views.
