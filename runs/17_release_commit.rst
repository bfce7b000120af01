Run 17: make signoff of the release commit
==========================================

Run 16 signed off the layout of commit 6ad3aee. The release commit 58994c3
came after it and changes documents, pictures, run records, a CI
step and the damaged copy of ``clock-report-bad``, but no file that the layout
is built from. This run checks that claim: ``make signoff`` in a fresh clone of
58994c3 with an empty build folder, on 8 threads, from 14:33 to 15:21 (about 9
minutes to GDS and 38 for the sign-off command, with nothing else on the
machine).

Release 1.0 is named by that commit alone. An earlier text of this record
named an annotated tag v1.0 on it, but the repository as it is carried holds
only the main branch and no tag.

The layout is run 16's. The final DEF and netlist are byte for byte equal to
run 16's. The GDS has the same size and differs only in the creation and
modification dates that every structure carries (2,358 bytes). The sign-off
figures, the clock report and the hold table are the same as run 16's, line
for line::

   PASS  lvs          10 of 10 items passed, 1283 s
   PASS  rtl          7 of 7 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_update_cycles=1.3734e+05 bench_pass_cycles=16907 synth_cells=28369 die_area_um2=5.2919e+06 core_area_um2=5.1957e+06 cell_area_um2=5.6133e+05 wire_length_um=2.1712e+06 power_mw=118.39 period_ns=12 setup_slack_ns=0.80767 hold_slack_ns=0.15084 timed_endpoints=57785 exceptions=16 excepted_endpoints=1267 max_delays_ns=51
   SIGNOFF PASS murter_rft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   clock-report PASS: 15 of 15 targets met
   hold-table PASS: 1244 hold buffers, 7283 um2, 1.30% of standard-cell area (at most 8%), each in a path class
   6 passed, 0 failed

The figures of the README and of run 16's record therefore hold for the
release commit. The ``rtl`` check again notes that 83 of 28,133 compare points
rest on 20,000 random cycles. The hand-off views, ``make power-idle`` and the
bad inputs were not run again on this build, since its layout is run 16's.
