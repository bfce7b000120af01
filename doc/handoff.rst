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

The tables below come from ``make hold-table`` on the final layout of run 11,
built by ``make signoff`` from a clean checkout (``runs/11_clean_signoff.rst``),
with the flow's extracted parasitics and the derates of each mode's SDC. Hold buffers are the cells that the hold repair inserted.
The repair does not tag them by path class, so they are counted for the block
as a whole. Slacks are the worst hold slack in ns of each path class.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share (%)
     - limit (%)
   * - 991
     - 6193
     - 577785
     - 1.07
     - 8

.. list-table::
   :header-rows: 1

   * - hold buffer cell
     - count
   * - sky130_fd_sc_hd__clkbuf_1
     - 499
   * - sky130_fd_sc_hd__dlygate4sd3_1
     - 286
   * - sky130_fd_sc_hd__buf_2
     - 74
   * - sky130_fd_sc_hd__dlygate4sd1_1
     - 36
   * - sky130_fd_sc_hd__clkdlybuf4s50_1
     - 35
   * - sky130_fd_sc_hd__clkbuf_2
     - 22
   * - sky130_fd_sc_hd__clkbuf_4
     - 19
   * - sky130_fd_sc_hd__dlygate4sd2_1
     - 15
   * - sky130_fd_sc_hd__clkdlybuf4s25_1
     - 3
   * - sky130_fd_sc_hd__buf_1
     - 2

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
     - 0.770
     - 0.381
     - 0.226
     - n/a
     - n/a
     - n/a
   * - crossing clk_dsp to clk_sym
     - 0.977
     - 0.432
     - 0.236
     - n/a
     - n/a
     - n/a
   * - SRAM input pins
     - 0.668
     - 0.351
     - 0.218
     - 0.668
     - 0.351
     - 0.218
   * - scan inputs (SCD)
     - n/a
     - n/a
     - n/a
     - 0.642
     - 0.290
     - 0.158
   * - from input ports
     - 1.254
     - 0.515
     - 0.350
     - 8.467
     - 8.136
     - 8.053
   * - to output ports
     - 3.794
     - 1.920
     - 1.169
     - 0.712
     - 0.347
     - 0.206
   * - all paths
     - 0.642
     - 0.290
     - 0.153
     - 0.642
     - 0.290
     - 0.153
