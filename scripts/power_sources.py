#!/usr/bin/env python3
"""Print the [power] feed points of a routed DEF: both ends of every met5 strap of each supply net."""

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (met5) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def straps(text, nets):
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {net: [] for net in nets}
    for block in section.split(";"):
        match = re.search(r"-\s+(\S+)", block)
        if not match or match.group(1) not in found:
            continue
        for layer, width, x0, y0, x1, y1 in SEGMENT.findall(block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found[match.group(1)].append((int(width), int(x0), int(y0), int(x1), int(y1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    parser.add_argument("--dbu", type=float, default=1000.0)
    options = parser.parse_args()
    with open(options.def_file) as handle:
        text = handle.read()
    found = straps(text, options.nets)
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    for net in options.nets:
        points = []
        for width, x0, y0, x1, y1 in sorted(found[net], key=lambda s: s[2]):
            if y0 != y1:
                continue
            # A point half a strap width in from each end lies on the wire.
            inset = width / 2.0
            # Straps that stop short of the die edge are fed through the grid, not from outside.
            for end, x in ((min(x0, x1), min(x0, x1) + inset), (max(x0, x1), max(x0, x1) - inset)):
                if end not in (die[0], die[2]):
                    continue
                points.append('["met5", %.2f, %.2f]' % (x / options.dbu, y0 / options.dbu))
        if not points:
            print("no horizontal met5 strap of %s in %s" % (net, options.def_file), file=sys.stderr)
            return 1
        print("sources.%s = [\n  %s,\n]" % (net, ",\n  ".join(points)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
