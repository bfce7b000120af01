#!/usr/bin/env python3
"""Bad netlist for the scan shift check: chain 3 is cut at the scan input of its third flop."""

import re
import sys
from collections import deque

CHAIN = 3
CUT_AT = 2

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
# Cells that pass scan data on: buffers, delay cells and lockup latches, and the inverter pairs that
# timing repair puts in a long net, by input and output pin and whether they invert
PASS_CELLS = (
    (re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)"), "A", "X", False),
    (re.compile(r"__dlxtn"), "D", "Q", False),
    (re.compile(r"__(inv|clkinv)_"), "A", "Y", True),
)


def next_scan_input(net, readers, outputs):
    """Scan input pins reached from a net through buffers, latches and an even number of inverters."""
    found = []
    queue = deque([(net, False)])
    seen = {(net, False)}
    while queue:
        current, inverted = queue.popleft()
        for instance, cell, pin in readers.get(current, []):
            if pin == "SCD":
                if inverted:
                    raise ValueError(f"{instance} reached through an odd number of inverters from {net}")
                found.append(instance)
                continue
            for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                if pattern.search(cell) and pin == input_pin:
                    following = (outputs[instance].get(output_pin), inverted != inverts)
                    if following[0] and following not in seen:
                        seen.add(following)
                        queue.append(following)
    return found


def cut_chain(text):
    readers = {}
    outputs = {}
    matches = {}
    for match in INSTANCE.finditer(text):
        cell, instance = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        matches[instance] = match
        outputs[instance] = {pin: pins[pin] for pin in ("Q", "X", "Y") if pin in pins}
        for pin, net in pins.items():
            readers.setdefault(net, []).append((instance, cell, pin))

    net = f"scan_in[{CHAIN}]"
    for position in range(CUT_AT + 1):
        found = next_scan_input(net, readers, outputs)
        if len(found) != 1:
            raise ValueError(f"{len(found)} scan inputs reached from {net} at position {position}")
        flop = found[0]
        net = outputs[flop]["Q"]

    match = matches[flop]
    cut = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(0), count=1)
    return text[:match.start()] + cut + text[match.end():], flop


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()
    try:
        text, flop = cut_chain(text)
    except (ValueError, KeyError) as error:
        sys.exit(f"scan_cut_chain: {error}")
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"scan_cut_chain: chain {CHAIN} cut at the scan input of {flop}")


if __name__ == "__main__":
    main()
