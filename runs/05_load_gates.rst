Run 05: antenna repair with load gates
======================================

Antenna repair was allowed to use its other remedies besides diodes. It chose
no repeaters and 591 load gates (inverters whose output is left open), which
add gate area to a net and so lower its ratio. Sign-off's antenna misses fell
from 28 to 11 nets.

The load gates broke setup. A path from a reset port ends at an open gate
output, and the SDC bounds every path from the reset ports to 3.0 ns::

   fail setup/func/ss_100C_1v60: -0.065433 ns (at least 0), rst_sym_n to antload815/Y; 1 of 23960 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (diodes)
     - run 05 (load gates)
   * - sign-off antenna nets
     - 28
     - 11
   * - setup WNS at ss
     - +0.418 ns
     - -0.065 ns

We went back to diodes only. Open gate outputs are also dead logic in the
netlist, which we don't want at sign-off.
