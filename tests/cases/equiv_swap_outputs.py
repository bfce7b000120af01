#!/usr/bin/env python3
"""Bad netlist for the equivalence check: the drivers of two output bits trade places."""

import re
import sys

DRIVER_PINS = ("Q", "X", "Y")


def swap_drivers(text, first, second):
    pattern = re.compile(r"\.(%s)\((%s|%s)\)" % ("|".join(DRIVER_PINS), re.escape(first), re.escape(second)))
    found = pattern.findall(text)
    if sorted(net for pin, net in found) != sorted([first, second]):
        raise ValueError(f"expected one driver each of {first} and {second}, found {found}")
    return pattern.sub(lambda match: ".%s(%s)" % (match.group(1), second if match.group(2) == first else first), text)


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()
    try:
        text = swap_drivers(text, "tap_addr[0]", "tap_addr[1]")
    except ValueError as error:
        sys.exit(f"equiv_swap_outputs: {error}")
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
