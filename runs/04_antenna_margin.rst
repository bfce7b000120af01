Run 04: input buffers and a wider antenna margin
================================================

This run took the reworked engine RTL and answered two of run 02's misses: every
input got a buffer at its pin (``buffer_ports -inputs``), and antenna repair
started at a tenth of each limit (``-ratio_margin 90``) with diodes only.

The repair put in about 8,000 diodes, and sign-off still found 28 nets over
the side-area limits. Most were long met3 or met4 wires into one small gate: a
hold buffer (dlygate4sd3_1, 0.126 um2 of gate), an SRAM pin (0.06 um2 in our
view) or a scan input::

   fail nets: 28 nets break an antenna rule: scan_in[1] on met4 at rebuffer56588/A (ratio 5391.37, at most 2773.88),
   tap_addr[8] on met3 at u_handoff_command.held_word[21]$_DFFE_PP_/SCD (ratio 5996.33, at most 3843.08) ...

Diodes raise the limit by only 174 for each diode_2 (400 per um2 of diffusion
in the technology LEF), so a ratio twice the limit would need dozens of them.

The input buffers cleared the port check of electrical, but a new miss showed:
the slew at the clock gates' test enable, 2.93 ns at ss against 0.5 ns. scan_mode
is held by case analysis in both modes, so the timer sees no transition on it
and repair never buffered its 3,000 loads.

We also tried leaving ``against`` out of the shift port budget, which cleared
lock but failed sdc (the SDC's budgets are written at the pin), so it was put
back and lock stays a listed miss.
