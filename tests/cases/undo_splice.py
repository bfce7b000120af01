#!/usr/bin/env python3
"""Test input: a copy of a netlist with one scan splice of a metal-only change undone.

The flop after the given spare flop in its chain takes its scan input from the spare's own scan input
again, so the spare drops out of the chain while its wiring is otherwise kept.
"""

import re
import sys


def main():
    source, spare, target = sys.argv[1:4]
    text = open(source).read()
    body = re.search(r"\b%s\s*\((.*?)\);" % re.escape(spare), text, re.S)
    if not body:
        sys.exit(f"undo_splice: no instance {spare} in {source}")
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body.group(1)))
    scan_in, output = pins["SCD"], pins["Q"]
    pattern = re.compile(r"\.SCD\(\s*%s\s*\)" % re.escape(output.strip()))
    count = len(pattern.findall(text))
    if count != 1:
        sys.exit(f"undo_splice: {count} scan inputs on {output}, expected 1")
    text = pattern.sub(lambda match: ".SCD(%s)" % (scan_in + " " if scan_in.startswith("\\") else scan_in), text)
    open(target, "w").write(text)
    print(f"undo_splice: the flop after {spare} takes {scan_in.strip()} again")


if __name__ == "__main__":
    main()
