Run 06: a wire-length limit against antennas
============================================

A long met3 or met4 wire into a dlygate4sd3_1 breaks the side-area rule from
about 207 um on, even with one diode (2 x 0.845 um x 207 um / 0.126 um2 =
2,774). We tried ``repair_design -max_wire_length 200`` in every stage.

Placement then put 5,415 buffers into 2,640 nets, and the engine's history
fan-out lost 2 ns::

   u_engine.crosstalk_history[2][0][2]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   14.046   16.057   -2.011 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - setup WNS / TNS at ss
     - +0.418 / 0 ns
     - -2.011 / -19.618 ns
   * - standard-cell area
     - 561,570 um2
     - 586,878 um2

The limit was taken out again. The scan_mode slew was fixed in this run and kept:
``repair_electrical`` lifts the case analysis on scan_mode for the repair and
sets each mode's value back afterwards.
