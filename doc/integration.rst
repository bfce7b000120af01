Integration notes
=================

These notes are for the chip team that places ``murter_rft`` in the PHY. The
port behaviour is in the interface specification, and the state of sign-off is
in the README.

Clocks
------

clk_sym and clk_dsp must come from the same PLL, divided by 4 and by 3, with
rising edges aligned every 48 ns at the block pins. The block times every path
between them as a synchronous path with a 4 ns setup window, so a skew between
the two pins directly eats into that window. The clock pins stand together at
the middle of the south edge, and the two nets should be routed to them as a
matched pair from the divider.

clk_dsp is timed with a high phase of 8 ns, which covers the duty cycle of a
divide-by-3. clk_ring may have any phase and frequency up to 20 MHz, but it must
run while a burst starts, because the passes wait for the configuration from
the ring. scan_clk is used only with scan_mode at 1.

Insertion delay. The block's trees for clk_sym and clk_dsp are built to reach
their registers 3.0 to 3.5 ns after the block pin at ss, to balance the
neighbours' 3.2 ns trees. Port budgets are referred to the clock at the block
pin.

Resets
------

The three resets may be asserted and released in any order, and each may be
pulsed alone. Each is synchronized inside the block, so the chip only needs to
hold one low for at least two cycles of its clock for it to take effect. The
block is ready for a new window at most 20 clk_sym cycles after the later of
rst_sym_n and rst_dsp_n is released.

Cancellers
----------

The tap port is a four-phase handshake. A canceller may take any number of
cycles to answer, but must keep tap_rdata valid while tap_ack is high and must
lower tap_ack only after tap_req has fallen. A request withdrawn by a reset
falls without an acknowledge, and the canceller may or may not have done it.
Its address, data and direction are valid while tap_req is high.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget at the block pin
   * - capture bus (west edge)
     - clk_sym
     - input delay 7.2 ns max, 2.0 ns min
   * - tap port outputs (east edge)
     - clk_sym
     - output delay 8.0 ns, held 0.3 ns
   * - tap port inputs (east edge)
     - clk_sym
     - input delay 7.2 ns max, 0 ns min
   * - ring (north edge)
     - clk_ring
     - 20 ns in and out, 0 ns min
