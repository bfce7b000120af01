Run 25: the capture gate and the o21ai_0 padding, from a clean checkout
========================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit fc39dd5,
which adds the capture gate below the clk_sym burst gate (commit 830f7f9) and
pads o21ai_0 at every legalization (commit fc39dd5), on 8 threads, with other
runs sharing the machine.

The workload power came out at 83.96 mW of cells, 118.96 mW with the 35 mW of
the SRAMs, 1.50 mW below run 24 and under the baseline's 120.04 mW. The
capture unit's registers no longer see an edge through the passes.

The sign-off command could not run its IR check:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 1140 s
           error drop/VGND: power.sources: ['met5', 2811.98, 34.87] lies on no wire of VGND
           error drop/VPWR: power.sources: ['met5', 2811.98, 38.27] lies on no wire of VPWR

The floorplan sized the core from the netlist, and the capture gate's netlist
gave a die of 2,811.86 um in place of the baseline's 2,812.32 um. The east
met5 strap ends then stopped short of the feed points that the configuration
gives at x = 2,811.98 um. Release 1.2 must keep the baseline's outline in any
case, so the floorplan now takes the baseline's core size from the settings
(commit 07220a0, run 26). Every sign-off check that finished passed, up to
lvs (mutants and lvs among them). The run was stopped during rtl and drc,
once run 26 was under way, so rtl, drc, goals and record were not judged,
and neither were the project checks.

The flow's own report gave setup +0.452 ns at ss and hold +0.107 ns at ff,
with hold buffers at 1.33% of the standard-cell area.
