#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, as data for the layout ECO.

Both netlists come from synthesis of the same design, before and after the change. Registers keep
their names across them. A register is taken as changed when it is new, or when its name matches a
pattern of the change's register list, where * is the only wildcard. The cone of a changed register runs back from its data and
enable pins through combinational cells to registers, clock gates, macros and ports. The output is a
Tcl file that the ECO stage sources.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")

# Pins that the ECO connects to the nearest existing register of the same net, not by cone
TREE_PINS = {"CLK", "GATE", "GATE_N", "RESET_B", "SET_B"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """Output pins and kind of every cell: register, gate (clock gate), macro or logic."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = match.group(1)
                cells[cell] = {"outputs": set(), "kind": "logic"}
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and cell:
                pin = match.group(1)
            if cell and pin and re.match(r"direction\s*:\s*\"?output", stripped):
                cells[cell]["outputs"].add(pin)
            if cell and re.match(r"(ff|latch|ff_bank)\s*\(", stripped):
                cells[cell]["kind"] = "register"
            if cell and re.match(r"clock_gating_integrated_cell", stripped):
                cells[cell]["kind"] = "gate"
            if cell and re.match(r"memory\s*\(", stripped):
                cells[cell]["kind"] = "macro"
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                pin = None
    return cells


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and input and output ports."""
    instances = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as text:
        for line in text:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (inputs if direction == "input" else outputs).update(names)
                continue
            match = INSTANCE.match(line)
            if match:
                current = clean(match.group(2))
                instances[current] = (match.group(1), {})
                continue
            if current:
                for pin, net in PIN.findall(line):
                    instances[current][1][pin] = clean(net)
                if line.strip().startswith(");"):
                    current = None
    return instances, inputs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--registers", required=True, help="patterns of the registers whose next state changed")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl data for the ECO stage")
    args = parser.parse_args()

    cells = {}
    for lib in args.lib:
        cells.update(read_liberty(lib))
    old, _, _ = read_netlist(args.old)
    new, inputs, _ = read_netlist(args.new)
    with open(args.registers) as text:
        patterns = [line.split("#")[0].strip() for line in text]
    patterns = [pattern for pattern in patterns if pattern]

    def kind(master):
        if master not in cells:
            sys.exit(f"eco_cones: no Liberty cell {master}")
        return cells[master]["kind"]

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    registers_new = {name for name, (master, _) in new.items() if kind(master) == "register"}
    registers_old = {name for name, (master, _) in old.items() if kind(master) == "register"}
    removed = sorted(registers_old - registers_new)
    if removed:
        sys.exit(f"eco_cones: registers of the released design are gone: {removed[:10]}")
    added = sorted(registers_new - registers_old)
    matched = {pattern: 0 for pattern in patterns}
    changed = []
    for name in sorted(registers_new & registers_old):
        base = name.split("$")[0]
        for pattern in patterns:
            if re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), base):
                matched[pattern] += 1
                changed.append(name)
                break
    unmatched = [pattern for pattern, count in matched.items() if count == 0]
    if unmatched:
        sys.exit(f"eco_cones: patterns that match no register: {unmatched}")

    # Cones, walked back from each changed register's data pins
    cone = set()
    leaves = {}
    stack = []
    for name in added + changed:
        master, pins = new[name]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] or pin in TREE_PINS:
                continue
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        inst, pin = drivers[net]
        master, pins = new[inst]
        if kind(master) != "logic":
            leaves[net] = ("pin", inst, pin)
            continue
        cone.add(inst)
        for other_pin, other_net in pins.items():
            if other_pin not in cells[master]["outputs"]:
                stack.append(other_net)

    # Tree pins of new registers: existing registers on the same net, nearest taken in the layout
    def neighbours(net):
        names = [inst for inst, pin in loads[net] if inst in registers_old]
        if not names:
            sys.exit(f"eco_cones: no existing register shares the tree net {net}")
        return names

    def reference(net, internal):
        if net in internal:
            return f"{{net {{{args.prefix}_{internal[net]}}}}}"
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == "port":
                return f"{{port {{{leaf[1]}}}}}"
            return f"{{pin {{{leaf[1]}}} {leaf[2]}}}"
        sys.exit(f"eco_cones: net {net} is neither inside a cone nor a leaf")

    internal = {}
    for inst in sorted(cone):
        master, pins = new[inst]
        for pin in sorted(cells[master]["outputs"] & set(pins)):
            internal[pins[pin]] = f"net_{len(internal)}"

    # Register outputs keep their names, so the cones of later registers find them by pin
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the two synthesized netlists, do not edit\n")
        out.write(f"set eco_added_registers {{\n")
        for name in added:
            master, pins = new[name]
            out.write(f"  {{{{{name}}} {master} {{\n")
            for pin, net in sorted(pins.items()):
                if pin in cells[master]["outputs"]:
                    out.write(f"    {pin} {{out {{{net}}}}}\n")
                elif pin in TREE_PINS:
                    out.write(f"    {pin} {{near {{{' '.join('{' + n + '}' for n in neighbours(net))}}}}}\n")
                else:
                    out.write(f"    {pin} {reference(net, internal)}\n")
            out.write("  }}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            master, pins = new[name]
            out.write(f"  {{{{{name}}} {master} {{\n")
            for pin, net in sorted(pins.items()):
                if pin in cells[master]["outputs"] or pin in TREE_PINS:
                    continue
                out.write(f"    {pin} {reference(net, internal)}\n")
            out.write("  }}\n")
        out.write("}\n")
        out.write("set eco_cone_cells {\n")
        for inst in sorted(cone):
            master, pins = new[inst]
            out.write(f"  {{{{{args.prefix}_{inst}}} {master} {{")
            out.write(" ".join(f"{pin} {reference(net, internal)}" for pin, net in sorted(pins.items())))
            out.write("}}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for leaf in leaves.values():
        kinds[leaf[0]] += 1
    print(f"eco_cones: {len(added)} registers added, {len(changed)} changed, {len(cone)} cone cells, "
          f"{len(internal)} cone nets, leaves {dict(kinds)}")
    for pattern, count in matched.items():
        print(f"eco_cones: {pattern}: {count} registers")


if __name__ == "__main__":
    main()
