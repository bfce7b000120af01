Run 03: ECO trim of the delay lines on sign-off's parasitics
============================================================

The ECO stage read sign-off's SPEF of run 02 and sized each delay line cell
again on extracted wires. The crossing pairs were then evened out by giving a
register that was still early a clock buffer of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - clk_sym crossing mean against clk_dsp (ss)
     - 3.038 against 3.288 ns
     - 3.095 against 3.087 ns
   * - worst crossing pair
     - 0.237 ns
     - 0.101 ns
   * - setup WNS at ss (flow extraction)
     - 0.595 ns
     - 0.854 ns
   * - worst hold (ff)
     - 0.088 ns
     - 0.154 ns
   * - hold buffers
     - 1.04%
     - 1.53%

A first try evened every pair over 0.08 ns and put 18 single-register buffers
in. The buffers' nets had no parasitics until extraction, and the worst pair
came out at 0.149 ns, worse than before. The threshold went back to the
requirement itself (0.1 ns), which touched two registers.

The last pair (rate buffer bit 18) stayed at 0.101 ns by the flow's extraction.
This run led to the measured rounds of run 07 and 08.
