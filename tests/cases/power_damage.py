#!/usr/bin/env python3
"""Damaged copies of the power breakdown's inputs, for make power-spell-bad.

pin LOG OUT: the report log with one cell pin more in its list of pins without activity.
unclassed CELLS OUT: the cell list without the registers of clk_ring.
"""

import sys


def add_pin(source, target):
    lines = open(source).read().splitlines(keepends=True)
    out = []
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "unannotated":
            line = f"unannotated {int(fields[1]) + 1}\n"
        out.append(line)
        if line.strip() == "Unannotated pins:":
            out.append(" u_ring.held_pin_for_the_test/CLK\n")
    open(target, "w").writelines(out)


def drop_ring_registers(source, target):
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if not line.rstrip().endswith(" register clk_ring"):
                out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("pin", "unclassed"):
        sys.exit(__doc__)
    (add_pin if sys.argv[1] == "pin" else drop_ring_registers)(sys.argv[2], sys.argv[3])
