Run 14: clock gates between bursts and idle power (report on run 11)
=====================================================================

The engine's eight lane groups and the seven SRAM wrappers each have a clock
gate, but no test had shown that the gates close between bursts, and sign-off
gives power only as an average over the whole workload. This run adds both. It
builds no layout and reports on run 11's final layout (8_eco) as it stands.

Clock gates in the workload run
-------------------------------

The bench now binds a monitor (``tb/rft_gate_monitor.sv``) into the workload
run, which follows the burst from the ports alone (``tb/rft_burst_phases.sv``). An idle window runs from the clk_sym edge that takes the ack of
the 448th write (the burst end in the specification) to the edge that samples
the next window's start beat, or to the end of the run. The passes run from the
later of the window's last beat and the last read ack to the first write
request. The monitor counts the rising edges of every gated clock by
hierarchical name and fails the run on any edge in an idle window, or on a gate
that has no edge in the passes of a burst. Sign-off's own runs of the bench may
not reach inside the design, so only ``make bench`` and ``make bench-4state``
bind the monitor in, and sign-off's bench, gate-level and power runs go on
without it.

Both simulators give the same summary::

   CLOCK GATES 15 gates checked, 2 idle windows checked, 1334598 rising edges seen in passes

The first idle window is the 240 ns between the 8-pass and the 1-pass burst,
the second the stretch after the last burst to the end of the run. Every run of
``make bench`` and ``make bench-4state`` passes, and so does
``signoff run signoff/murter_rft.toml --only lock,design,bench``.

``make clock-gates-bad`` applies ``tests/cases/clock_gate_held_open.patch`` to a
copy of the RTL, which holds the enable of lane group 3 high, and passes only
when the workload run fails on that gate alone::

   ERROR 1741359000 workload: clock gate u_engine.lane_group[3].u_group_gate toggled 20 times between the end of a writeback and the next window
   ERROR 2062883300 workload: clock gate u_engine.lane_group[3].u_group_gate toggled 340 times between the end of a writeback and the end of the run
   clock-gates-bad PASS: BENCH FAIL 2 errors in workload

Idle power
----------

``make power-idle`` runs the workload on the final netlist and dumps every net
of the block over the first idle window, from 1,741,119 to 1,741,359 ns. The
run stops there. The router's power report then reads the dump with the func
SDC and the flow's tt extraction, at tt_025C_1v80, which is the corner of
sign-off's power check. It was run on a folder that links run 11's database,
parasitics, views and netlist (``FLOW_BUILD`` names it). It took 10 minutes in
the first run and 6 in the second, from the committed files. The same netlist
run without the dump covers 1 ms in 20 s, so nearly all of that time goes into
the dump. Every pin got the dump's activity::

   Annotated 166346 pin activities.
   vcd         166346
   unannotated     0
   Total                1.2326e-02 5.0420e-03 1.2429e-04 1.7493e-02 100.0%
   power-idle: 17.49 mW at tt over the 8_eco layout, 8.23 mW of it the clock trees and 0.124 mW the SRAMs

.. list-table::
   :header-rows: 1

   * - figure at tt (mW)
     - workload, run 11 sign-off
     - idle window, run 14
   * - total
     - 119.9
     - 17.5
   * - clock trees
     - 18.2
     - 8.2
   * - registers
     - 41.4
     - 8.9
   * - logic
     - 23.4
     - 0.25
   * - SRAMs
     - 36.9 (35.0 of it sign-off's 5 mW per SRAM)
     - 0.12 (leakage)
   * - internal, switching, leakage
     - 55.0, 29.8, 0.12
     - 12.3, 5.0, 0.12

During the window 6,440 of the 9,063 registers, those behind the gates, see no
clock edge. The other 2,623 registers and the ungated clock trees take nearly
all of the idle power. With sign-off's own tt extraction of run 11 in place of
the flow's, the same dump gives 17.42 mW.

The SRAMs' share rests on the typical-only Liberty view, so it is an estimate.
Sign-off adds 5 mW to every SRAM whatever its activity, and we leave that out
here, because the macro clocks are gated off in the window and the macros draw
only their leakage. With that 35 mW added, as sign-off's power check would add
it, the idle figure would be 52.5 mW.

``make power-idle-bad`` gives the report a copy of the dump without every other
net, and passes only when the report refuses it::

   power-idle-bad PASS: power-idle FAIL: dump 'IDLE DUMP ... from 1741119.0 ns to 1741359.0 ns', total '17.49', unannotated pins '82832'

Weaknesses and what was not run
-------------------------------

The workload has only one idle stretch between two bursts, and it is short
(240 ns, 20 clk_dsp cycles). It begins right after the last write ack and
holds the end of the handshake and the counter and busy updates toward the
ring, so a long idle spell may come out a little lower. That was not measured.
Glitches are not counted, since the netlist runs without delays, and the report
was not run at ss or ff. The clock gate check runs in the project's own bench builds only, not
in sign-off's runs, and it judges the gates in the workload run alone. The
ports do not show where one pass ends and the next begins, so a gate must
toggle somewhere in each burst's passes, not in every pass. The monitor names
the fifteen gates itself and checks only the number of lane groups against the
engine, so a new gated unit would go unwatched until it is added there. The
whole sign-off, with its gate-level and power runs of the changed bench, was
not run again.
