#!/usr/bin/env python3
"""Fail the flow on what its logs and reports show: constraint warnings, unconstrained
endpoints, illegal macro placement and supply nets cut off from the grid."""

import os
import re
import sys

RULES = [
    (r"Warning: \[SDC-\d+\]", "synthesis could not apply a constraint line"),
    (r"\[WARNING STA-\d+\].*\.sdc", "the timer warned on a constraint"),
    (r"\[WARNING STA-(0366|0367|0368|0369|0370|0371|0381|1551|1552|1553|1554)\]", "a constraint matched nothing"),
    (r"\[ERROR ", "a stage reported an error"),
    (r"\[WARNING PSM-(0038|0039|9098)\]", "a supply shape or pin is cut off from the grid"),
    (r"\[WARNING PDN-0259\]", "parts of the power grid are cut off"),
    (r"\[WARNING (DPL-0004|DPL-9532|GPL-0301)\]", "placement is not legal"),
    (r"\[WARNING ODB-0045\]", "a cell swap failed"),
]

REPORT_RULES = [
    (r"There are (\d+) unconstrained endpoints", "unconstrained endpoints"),
    (r"There are (\d+) register/latch pins with multiple clocks", "registers with several clocks"),
    (r"There are (\d+) combinational loops", "combinational loops"),
]


def main(paths):
    failures = 0
    for path in paths:
        if not os.path.exists(path):
            print("FAIL %s is missing" % path)
            failures += 1
            continue
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        for pattern, meaning in RULES:
            hits = [line for line in lines if re.search(pattern, line)]
            if hits:
                failures += 1
                print("FAIL %s: %s (%d lines), first: %s" % (path, meaning, len(hits), hits[0][:200]))
        for pattern, meaning in REPORT_RULES:
            for line in lines:
                match = re.search(pattern, line)
                if match and int(match.group(1)) > 0:
                    failures += 1
                    print("FAIL %s: %s %s" % (path, match.group(1), meaning))
    print("flow logs: %s (%d findings)" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_flow_logs.py LOG_OR_REPORT...")
    sys.exit(main(sys.argv[1:]))
