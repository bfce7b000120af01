Run 31: antenna fix stage after the ECO (working build, not signed off)
=======================================================================

Commit of the stage: the one that adds flow/antenna_fix.tcl. The ECO procedures moved to
flow/eco_common.tcl; the rebuilt ECO DEF is byte-identical to run 30's (sha256 7b942d9a...).

Sign-off's antenna check of the ECO layout (``signoff run --only antenna``) found run 30's one net,
net46297 at hold63681/A. Stage 9_fix put one buffer (buf_8) in front of that pin and routed the 2
touched nets again.

- Sign-off's antenna check of the 9_fix layout: PASS, 1 of 1 items.
- The stage's own timing report: setup at ss -0.935 ns (TNS -2.746 ns) on clk_sym, at
  sym_tail[0], sym_tail[1], sym_tail[3], sym_tail[2] and sym_burst_on; tt +2.259 ns, ff +2.507 ns;
  hold +0.715 / +0.314 / +0.149 ns; shift met. The ECO layout had +0.439 ns at ss.

The stage ran no timing repair after the buffer, so it was not made the final stage: FINAL_STAGE
stayed 8_eco, and the whole sign-off was not run on 9_fix.

Cause, read afterwards (commit deaa009): the stage read the SDC without ``::clock_tree_built``, so
its timer took the clocks as ideal, while the ECO reads them propagated. The -0.935 ns was that
reading, not the layout. With the clocks propagated the same 9_fix layout reports, in the stage's
own timing report:

.. code-block:: text

   scene      setup WNS  setup TNS  hold WNS  hold TNS (ns)
   ss             0.439      0.000     0.654     0.000
   tt             2.259      0.000     0.236     0.000
   ff             2.507      0.000     0.090     0.000
   ss_shift       3.659      0.000     0.654     0.000

which is the ECO layout's +0.439 ns at ss, and sign-off's antenna check of it passes again (1 of 1
items, 58 s). The stage is now the final one; run 32 signs it off from a clean checkout.
