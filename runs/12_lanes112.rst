Run 12: synthesis at 112 lanes (synthesis only)
===============================================

The lane count decision in the plan rested on a figure for 112 lanes that no
run had measured. This trial synthesizes the frozen RTL at LANES = 112, with
the same script, libraries and func SDC as the flow, and stops after synthesis.
No layout, sign-off, simulation or equivalence check was run on it.

LANES is a localparam of the top, so the trial synthesizes a copy of
``rtl/murter_rft.sv`` with the value changed and leaves ``rtl/`` as frozen. It
is reproduced with::

   make synth-lanes LANES=112 FLOW_THREADS=4

which builds in ``build/lanes112`` (``LANES_BUILD`` names another folder) and
took 11 s on 4 threads. The 56-lane figures are those of run 11's synthesis
report, which is the frozen netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 56 lanes (run 11)
     - 112 lanes (run 12)
     - change
   * - cells, seven SRAMs included
     - 28,376
     - 43,093
     - +14,717 (+52%)
   * - registers
     - 9,063
     - 11,472
     - +2,409 (+27%)
   * - standard-cell area
     - 399,148 um2
     - 523,188 um2
     - +124,040 um2 (+31%)
   * - worst slack at ideal clocks, before repair
     - -0.924 ns (u_engine.symbol_sum)
     - -2.131 ns (u_engine.group_residual)
     -
   * - total negative slack, same basis
     - -7.3 ns
     - -738.4 ns
     -

Synthesis at 112 lanes::

   cells 43093
   registers 11472
   area 2514957.297
   worst slack -2.1313
   total negative slack -738.3819

The area of the report includes the 1,991,769 um2 of the seven SRAMs, which
were taken off for the standard-cell figure.

With one cycle per pair-symbol the residual has no spare cycle, and the worst
path runs from the error delay through the residual adder into the broadcast
registers of every lane group, with a fan-out of 16 on its last gate. At 56
lanes the worst path before repair was the tree's last sum, and the layout
closed it with +0.880 ns. Whether the 112-lane residual path closes in layout
is not known.

Outline
-------

At the plan's starting utilization of 46% the 112-lane netlist needs a core of
(523,188 + 1,991,769) / 0.46 = 5.47 mm2, or 2,864 x 1,909 um at 1.5:1, against
5.20 mm2 at 56 lanes. With the 10 um die margin that is 5.56 mm2 of die, over
the 5.30 mm2 goal of the sign-off limits. In the present core of
2,792.7 x 1,846.9 um the 112-lane netlist would fill 48.8% instead of 46.4%.
