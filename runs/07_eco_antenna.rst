Run 07: antenna buffers from sign-off's report
==============================================

A long wire into a small gate can't be cured by diodes, but a gate with a larger
input at the end of the wire divides the ratio. The ECO stage now reads
sign-off's antenna report of the routed layout (``make signoff-spef`` keeps it
with a stamp of the DEF) and puts a buf_8 (0.74 um2 of gate, six times a
dlygate4sd3_1) in front of each gate it names. It also routes the ECO's own
changes again through antenna repair.

.. list-table::
   :header-rows: 1

   * - figure
     - route stage
     - after the ECO
   * - sign-off antenna nets
     - 24
     - 5
   * - sign-off electrical
     - pass
     - pass
   * - sign-off setup / hold slack
     - +0.403 / +0.084 ns
     - +0.397 / +0.153 ns

The five nets left are tie-offs of SRAM port 1 (csb1 and clk1 of u_tx_sram0,
u_tap_sram and u_err_sram1)::

   net34050 on met4 at u_tx_sram0.u_macro/clk1 (ratio 11296.40, at most 2773.88)

Those pins sit on the SRAM edges that the floorplan puts against the core edge,
so their wires run up to 420 um through the die margin from the nearest row,
and no cell can stand near the pin. They stay as a listed miss. The cure is a
band of rows along those edges (at least 14 um, so that it gets taps), which is
a floorplan change.

The single-register crossing buffers misbehaved in this run: with the line trim
and the buffers in one pass, 47 registers got a buffer and the worst pair came
out at 0.152 ns. That led to the rounds of run 08.
