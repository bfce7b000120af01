#!/usr/bin/env python3
"""Derived SRAM views are never looser than the typical one, and the comparison catches one that is."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import derive_sram_views as views  # noqa: E402

lib = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lib",
                   "%s_TT_1p8V_25C.lib" % views.MACRO)
with open(lib) as handle:
    typical = handle.read()

failures = 0


def expect(name, problems, clean):
    global failures
    ok = (not problems) if clean else bool(problems)
    print("%s %s (%d findings)" % ("PASS" if ok else "FAIL", name, len(problems)))
    if not ok:
        failures += 1
        for problem in problems[:5]:
            print("   ", problem)


# every corner as derived
for corner in views.CORNERS:
    expect("derived %s is no looser than typical" % corner, views.compare(typical, views.derive(typical, corner), corner), True)

# bad inputs that the comparison must reject
expect("ss view scaled by 0.9 is rejected", views.compare(typical, views.derive(typical, "ss_100C_1v60", 0.9), "ss_100C_1v60"), False)
loose_hold = views.derive(typical, "ff_n40C_1v95").replace("-0.042", "-0.070")
expect("ff view with a looser hold is rejected", views.compare(typical, loose_hold, "ff_n40C_1v95"), False)
slow_ff = views.derive(typical, "ff_n40C_1v95", 1.1)
expect("ff view with slower delays is rejected", views.compare(typical, slow_ff, "ff_n40C_1v95"), False)

# the 0.04 ns limit is gone from the pins it was on, and from nowhere else
_, limits = views.arcs(views.derive(typical, "ss_100C_1v60"))
expect("no 0.04 ns transition limit left", [p for p, v in limits.items() if v < 0.05], True)

# every derived view reads cleanly in the timer
import subprocess  # noqa: E402
import tempfile  # noqa: E402

with tempfile.TemporaryDirectory() as folder:
    for corner in views.CORNERS:
        path = os.path.join(folder, "%s.lib" % corner)
        with open(path, "w") as handle:
            handle.write(views.derive(typical, corner))
        script = os.path.join(folder, "read.tcl")
        with open(script, "w") as handle:
            handle.write("read_liberty %s\nreport_lib_cell %s\n" % (path, views.MACRO))
        run = subprocess.run(["sta", "-no_init", "-exit", script], capture_output=True, text=True)
        text = run.stdout + run.stderr
        problems = [line for line in text.splitlines() if "Error" in line or "Warning" in line]
        if run.returncode != 0 or "dout0[31]" not in text:
            problems.append("sta exit %d" % run.returncode)
        expect("derived %s reads in the timer" % corner, problems, True)

sys.exit(1 if failures else 0)
