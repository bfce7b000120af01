Run 08: tree latency that moved with each placement
===================================================

The RTL changed twice in a short time (tap read stop, reset copies), and the
tree builder's latency moved with it. On one placement clk_dsp came out at
3.59 ns before any delay line, on the next at 3.02 ns, and the lines can only
add delay. We then let the stage try five cluster sizes and keep the fastest,
but the tree built again at the end did not match its own trial::

   clock: cluster size 40, slowest tree 3.223 ns
   ...
   clock: trees built with cluster size 40
   clock: dsp built tree, 8410 registers, mean arrival 3.990 ns, spread 0.047 ns

A tree built over an earlier one comes out differently. Every trial now runs
inside ``begin_trial`` and ``end_trial -undo``, so each starts from the placed
design, and the chosen size is built once on the same start. The build then
matched its trial (3.110 ns).

.. list-table::
   :header-rows: 1

   * - figure (ss, no derate)
     - rebuilt over trials
     - trials undone
   * - clk_dsp before the line
     - 3.990 ns
     - 3.110 ns
   * - clk_dsp after the ECO
     - 3.962 ns
     - see run 09
   * - all trees in shift, spread
     - 0.606 ns
     - see run 09

In the same run the ECO's rounds were split, so that a round either moves a
whole line or evens out single registers, and each round ends with routing and
extraction at ss.
