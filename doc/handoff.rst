Hand-off
========

``make handoff`` writes the views that chip integration takes, into
``build/handoff/``, from the final layout:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``murter_rft.gds``
     - the layout, with the kit's cells and the SRAMs merged
   * - ``murter_rft.lef``
     - abstract view, pins on met2 and met3, obstructions to met4
   * - ``murter_rft_<corner>.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written with only that corner's libraries loaded
   * - ``murter_rft.v``
     - final netlist, with scan
   * - ``murter_rft_<corner>.spef``
     - parasitics of the final layout at each corner
   * - ``murter_rft.func.sdc``, ``murter_rft.shift.sdc``
     - constraints of both modes
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8_<corner>.lib``, ``.lef``
     - the derived SRAM views (scaled from the typical view, so estimates) and
       the LEF copy with antenna gate areas

Hold buffers and hold slack
---------------------------

The table below comes from ``make hold-table`` on the final layout of run 09
(``runs/09_final.rst``), with the flow's extracted parasitics and the derates
of each mode's SDC. Hold buffers are the cells that the hold repair inserted.
The repair does not tag them by path class, so they are counted for the block
as a whole. Slacks are the worst hold slack in ns of each path class.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share (%)
     - limit (%)
   * - 1112
     - 6758
     - 553371
     - 1.22
     - 8

.. list-table::
   :header-rows: 1

   * - hold buffer cell
     - count
   * - sky130_fd_sc_hd__clkbuf_1
     - 600
   * - sky130_fd_sc_hd__dlygate4sd3_1
     - 284
   * - sky130_fd_sc_hd__buf_2
     - 112
   * - sky130_fd_sc_hd__clkdlybuf4s50_1
     - 79
   * - sky130_fd_sc_hd__dlygate4sd2_1
     - 15
   * - sky130_fd_sc_hd__dlygate4sd1_1
     - 14
   * - sky130_fd_sc_hd__clkbuf_2
     - 3
   * - sky130_fd_sc_hd__clkbuf_4
     - 3
   * - sky130_fd_sc_hd__clkdlybuf4s25_2
     - 1
   * - sky130_fd_sc_hd__clkdlybuf4s25_1
     - 1

.. list-table::
   :header-rows: 1

   * - path class
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
   * - crossing clk_sym to clk_dsp
     - 1.003
     - 0.465
     - 0.264
     - n/a
     - n/a
     - n/a
   * - crossing clk_dsp to clk_sym
     - 0.816
     - 0.383
     - 0.230
     - n/a
     - n/a
     - n/a
   * - SRAM input pins
     - 0.730
     - 0.374
     - 0.230
     - 0.730
     - 0.374
     - 0.230
   * - scan inputs (SCD)
     - n/a
     - n/a
     - n/a
     - 0.644
     - 0.297
     - 0.159
   * - from input ports
     - 1.345
     - 0.548
     - 0.398
     - 4.895
     - 6.245
     - 6.817
   * - to output ports
     - 3.663
     - 1.815
     - 1.072
     - 4.281
     - 2.291
     - 1.490
   * - all paths
     - 0.628
     - 0.293
     - 0.159
     - 0.628
     - 0.293
     - 0.159
