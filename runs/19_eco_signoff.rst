Run 19: make eco-signoff of release 1.1 from a clean checkout
=============================================================

``make eco-signoff ECO_SIGNOFF_ARGS=--record`` in a fresh clone of commit
7af9ccf with an empty build folder, on 8 threads, in 63 minutes, with a CI run
beside it for part of the time. It built release 1.0 from the sources to its
final database, applied the ECO (with sign-off's antenna check of the routed
stage), ran the sign-off command on the ECO's configuration and then the
project's checks. The first run of a new configuration
has no record to compare, so this one wrote its figures to runs/signoff.csv
(``--record``), and later runs are held to them.

Release 1.0's final DEF in this build is byte for byte the one of the working
build, and so are the ECO's patch and routed stages.

Between run 18 and this run
---------------------------

* The testbench of the patch replaced the 1.0 bench (review finding E1), with
  W8 mended in the RTL. The new synthesis gave 491 cone cells in place of 509.
* The route stage's first try on that netlist, with every new cell moved ten
  times to the middle of its connections, could not be routed: 382 violations
  stayed at (2000 to 2026, 1156 to 1192) um, "more nets than tracks", where
  the rounding cones' wide muxes had gathered. Half steps with a free site each
  side failed the same way (229 violations). Moving only the 18 registers left
  setup at -0.948 ns after the fix stage, which repaired slew only. No
  relaxation, with setup and hold repair in the fix stage too, routed cleanly
  and gave +0.489 ns in the flow.
* The first fix stage with a 10% slew margin added 244 buffers (999 cells in
  all, over the 800 goal); a 2% margin in rounds added 29 buffers.
* Six cells of 1.0 moved by one site in the route stage, and all of 1.0's
  cells are now LOCKED through the later stages.
* The project's clock report then found clk_dsp insertion at ss up to 3.586
  ns at u_engine.update_shift[1] (review finding E7): the flop had taken the
  leaf nearest its first place, and legalization moved it 137 um. The new
  flops now take their clock and reset after legalization.
* The floorplan check's chain trace stopped at the first hold buffer on a
  routed layout (finding E8) and now passes buffers.

Results
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 414 s
           note: placement: frozen.except allows 401 changes
   PASS  mutants      2 of 2 items passed, 748 s
           note: survivor 0 (all), survivor 7 (all), survivor 95 (control), survivor 104 (control)
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1708 (at most 1600) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN murter_rft-eco1 (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   8 passed, 0 failed

lock is not applicable in the clone because no locked folder sits beside it.
In the working checkout the lock check of this configuration passes (run 18
and the ``--only`` runs). The four mutant survivors are those of release 1.0,
explained in the review (M0, M7, M95, M104). None of the draw fell on the
patch's own logic.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - run 18
     - run 19
   * - setup at ss, sign-off
     - +0.808 ns
     - +0.694 ns
     - +0.808 ns
   * - hold, sign-off (worst corner)
     - +0.151 ns
     - +0.143 ns
     - +0.151 ns
   * - setup, flow's report at ss, tt, ff (func)
     - 
     - +0.282, +2.176, +2.447 ns
     - +0.489, +2.176, +2.447 ns
   * - hold, flow's report at ss, tt, ff (func and shift)
     - 
     - +0.628, +0.280, +0.148 ns
     - +0.632, +0.285, +0.154 ns
   * - cells added, removed, resized, moved
     -
     - 710, 395, 0, 0
     - 788, 401, 0, 0
   * - nets routed again
     -
     - 1,445 (first route stage)
     - 1,708
   * - clk_sym insertion at ss
     - 3.205 to 3.380 ns
     -
     - 3.206 to 3.381 ns
   * - clk_dsp insertion at ss
     - 3.157 to 3.467 ns
     -
     - 3.157 to 3.467 ns
   * - crossing offset at ss
     - -0.027 ns
     -
     - -0.025 ns
   * - hold buffers
     - 1,244, 1.30%
     -
     - 1,282, 1.32%
   * - static IR drop
     - 1.34%
     -
     - 1.35% (24.2 mV)
   * - power at tt (estimate)
     - 118.4 mW
     - 118.6 mW
     - 118.7 mW
   * - clock slew at tt
     - 110 ps
     -
     - 121 ps
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - not run (bench failed)
     - 99.7%, 99.6%

The sign-off setup slack is 1.0's because its worst path is not in the
patch. The rounding paths are the worst clk_dsp paths of the flow's own
report at ss (+0.489 ns) and lie behind that in sign-off's.

Not run here: ``eco-handoff`` and the ``-bad`` targets, which ran on the
working build of the same commits (runs/checks.rst), and the power between
bursts, which was not measured on release 1.1.
