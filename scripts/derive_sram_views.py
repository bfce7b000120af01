#!/usr/bin/env python3
"""Corner views of the SRAM macro, derived from the kit's only (typical) Liberty.

The kit ships sky130_sram_2kbyte_1rw1r_32x512_8 with a TT_1p8V_25C view only.
We scale it to stand in for ss and ff, drop its 0.04 ns transition limit on the
address and mask pins (the SDC holds those pins instead), and add antenna gate
area to a run-time copy of its LEF. Run with --check to compare views.
"""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
PULSE_TYPES = ("min_pulse_width", "minimum_period")

# name: (process, voltage, temperature, delay scale, setup scale, hold tightening)
CORNERS = {
    "ss_100C_1v60": (1.0, 1.60, 100.0, 1.35, 1.35, 0.0),
    "tt_025C_1v80": (1.0, 1.80, 25.0, 1.0, 1.0, 0.0),
    "ff_n40C_1v95": (1.0, 1.95, -40.0, 0.75, 1.0, 0.25),
}

# The typical view asks 0.04 ns on these buses, which no standard cell meets at
# ss. The SDC gives these pins a max transition of its own.
DROPPED_LIMIT_PINS = ("addr0", "wmask0", "addr1")


class Group:
    def __init__(self, kind, args, parent=None):
        self.kind = kind
        self.args = args
        self.parent = parent
        self.items = []

    def attr(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == "simple" and item[1] == name:
                return item[2]
        return None

    def groups(self, kind=None):
        return [i for i in self.items if isinstance(i, Group) and (kind is None or i.kind == kind)]


TOKEN = re.compile(
    r'\s*(?:(?P<comment>/\*.*?\*/)|(?P<cont>\\\n)|(?P<string>"[^"]*")|(?P<punct>[(){};:,])|(?P<word>[^\s(){};:,"\\\[]+(?:\[[^\]]*\])?))',
    re.S,
)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError("unparsed Liberty text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        if match.group("comment") or match.group("cont"):
            continue
        for kind in ("string", "punct", "word"):
            if match.group(kind) is not None:
                tokens.append(match.group(kind))
                break
    return tokens


def parse(text):
    tokens = tokenize(text)
    root = Group("root", [])
    current = root
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            current = current.parent
            index += 1
            continue
        name = token
        following = tokens[index + 1]
        if following == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            current.items.append(("simple", name, " ".join(value)))
            index += 1
        elif following == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args, current)
                current.items.append(group)
                current = group
                index += 1
            else:
                current.items.append(("complex", name, args))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError("unexpected Liberty token %r after %r" % (following, name))
    if current is not root:
        raise ValueError("unbalanced braces in Liberty text")
    return root


def write(group, depth=0):
    pad = "  " * depth
    lines = []
    for item in group.items:
        if isinstance(item, Group):
            lines.append("%s%s (%s) {" % (pad, item.kind, ", ".join(item.args)))
            lines.extend(write(item, depth + 1))
            lines.append("%s}" % pad)
        elif item[0] == "simple":
            lines.append("%s%s : %s ;" % (pad, item[1], item[2]))
        else:
            lines.append("%s%s (%s) ;" % (pad, item[1], ", ".join(item[2])))
    return lines


def table_values(args):
    rows = []
    for arg in args:
        rows.append([float(v) for v in arg.strip('"').split(",")])
    return rows


def format_values(rows):
    return ['"%s"' % ", ".join("%.6g" % v for v in row) for row in rows]


def timing_type(table):
    node = table.parent
    while node is not None and node.kind != "timing":
        node = node.parent
    return None if node is None else (node.attr("timing_type") or "combinational").strip('"')


def tighten_hold(value, share):
    # A hold check gets more demanding as its value rises, negative values included.
    return value + share * abs(value)


def walk(group):
    for item in group.items:
        if isinstance(item, Group):
            yield item
            yield from walk(item)


def derive(typical_text, corner, delay_scale=None):
    process, voltage, temperature, delay, setup, hold = CORNERS[corner]
    if delay_scale is not None:
        delay = setup = delay_scale
    root = parse(typical_text)
    library = root.groups("library")[0]
    library.args = ["%s_%s" % (MACRO, corner)]

    # operating conditions of the corner
    for index, item in enumerate(library.items):
        if isinstance(item, Group) and item.kind == "operating_conditions":
            item.args = [corner]
            item.items = [("simple", "process", "%g" % process), ("simple", "voltage", "%g" % voltage),
                          ("simple", "temperature", "%g" % temperature)]
        elif isinstance(item, tuple):
            name = item[1]
            if name == "default_operating_conditions":
                library.items[index] = ("simple", name, corner)
            elif name == "nom_voltage":
                library.items[index] = ("simple", name, "%g" % voltage)
            elif name == "nom_temperature":
                library.items[index] = ("simple", name, "%g" % temperature)
            elif name == "voltage_map" and item[2][0] == "VCCD1":
                library.items[index] = ("complex", name, ["VCCD1", "%g" % voltage])

    for group in list(walk(library)):
        if group.kind in ("bus", "pin") and group.args[0] in DROPPED_LIMIT_PINS:
            group.items = [i for i in group.items if not (isinstance(i, tuple) and i[1] == "max_transition")]
        for index, item in enumerate(group.items):
            if not (isinstance(item, tuple) and item[0] == "complex" and item[1] == "values"):
                continue
            kind = timing_type(group)
            rows = table_values(item[2])
            if group.kind in DELAY_TABLES:
                scale = lambda v: v * delay
            elif group.kind in CONSTRAINT_TABLES and kind and kind.startswith("setup"):
                scale = lambda v: v * setup
            elif group.kind in CONSTRAINT_TABLES and kind and kind.startswith("hold"):
                scale = lambda v: tighten_hold(v, hold)
            elif group.kind in CONSTRAINT_TABLES and kind in PULSE_TYPES:
                scale = lambda v: v * max(delay, 1.0)
            else:
                continue
            group.items[index] = ("complex", "values", format_values([[scale(v) for v in row] for row in rows]))
    header = "/* Derived from the kit's TT_1p8V_25C view by derive_sram_views.py for %s. Do not edit. */" % corner
    return "\n".join([header] + write(root)) + "\n"


def arcs(text):
    """Every table keyed by its place: pin, related pin, timing type and table kind."""
    tables = {}
    limits = {}
    root = parse(text)
    for group in walk(root):
        if group.kind == "pin" or group.kind == "bus":
            value = group.attr("max_transition")
            if value is not None:
                limits[group.args[0]] = float(value)
        for item in group.items:
            if not (isinstance(item, tuple) and item[0] == "complex" and item[1] == "values"):
                continue
            timing = group.parent
            pin = timing.parent if timing is not None else None
            key = (pin.args[0] if pin is not None else "",
                   (timing.attr("related_pin") or "").strip('"') if timing is not None else "",
                   timing_type(group), group.kind)
            tables[key] = [v for row in table_values(item[2]) for v in row]
    return tables, limits


def compare(typical_text, derived_text, corner):
    """Return the constraints of a derived view that are looser than the typical view's."""
    process, voltage, temperature, delay, setup, hold = CORNERS[corner]
    typical, typical_limits = arcs(typical_text)
    derived, derived_limits = arcs(derived_text)
    problems = []
    for key, values in typical.items():
        if key not in derived:
            problems.append("%s: table missing" % (key,))
            continue
        other = derived[key]
        if len(other) != len(values):
            problems.append("%s: table size changed" % (key,))
            continue
        kind, table = key[2], key[3]
        for base, value in zip(values, other):
            if table in CONSTRAINT_TABLES:
                if value < base - 1e-9:
                    problems.append("%s: constraint %.4g looser than typical %.4g" % (key, value, base))
                    break
            elif table in DELAY_TABLES:
                if delay >= 1.0 and value < base - 1e-9:
                    problems.append("%s: delay %.4g below typical %.4g at a slow corner" % (key, value, base))
                    break
                if delay < 1.0 and value > base + 1e-9:
                    problems.append("%s: delay %.4g above typical %.4g at a fast corner" % (key, value, base))
                    break
    for pin, limit in typical_limits.items():
        if pin in DROPPED_LIMIT_PINS:
            continue
        if pin not in derived_limits or derived_limits[pin] > limit:
            problems.append("%s: max_transition relaxed" % pin)
    if not typical:
        problems.append("no timing tables read from the typical view")
    return problems


def antenna_lef(text, area):
    out = []
    pin = None
    direction = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"PIN (\S+)", stripped)
        if match:
            pin, direction = match.group(1), None
        elif pin and stripped.startswith("DIRECTION"):
            direction = stripped.split()[1]
        elif pin and stripped == "PORT" and direction == "INPUT":
            out.append("      ANTENNAGATEAREA %s ;" % area)
        elif pin and stripped == "END %s" % pin:
            pin = None
        out.append(line)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", help="typical Liberty of the macro")
    parser.add_argument("--lef", help="LEF of the macro")
    parser.add_argument("--out", help="folder for the derived views")
    parser.add_argument("--antenna-area", default="0.06")
    parser.add_argument("--check", nargs=2, metavar=("CORNER", "DERIVED_LIB"),
                        help="compare one derived view with --lib and exit")
    parser.add_argument("--scale", type=float, help="delay and setup scale in place of the corner's (for tests)")
    parser.add_argument("--corner", help="derive this corner only")
    options = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "")
    lib = options.lib or os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/lib/%s_TT_1p8V_25C.lib" % MACRO)
    lef = options.lef or os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/lef/%s.lef" % MACRO)
    with open(lib) as handle:
        typical_text = handle.read()

    if options.check:
        corner, derived = options.check
        with open(derived) as handle:
            problems = compare(typical_text, handle.read(), corner)
        for problem in problems:
            print("FAIL %s" % problem)
        print("%s: %s" % (derived, "FAIL" if problems else "PASS"))
        return 1 if problems else 0

    if not options.out:
        parser.error("--out is required")
    os.makedirs(options.out, exist_ok=True)
    failures = 0
    for corner in ([options.corner] if options.corner else CORNERS):
        text = derive(typical_text, corner, options.scale)
        path = os.path.join(options.out, "%s_%s.lib" % (MACRO, corner))
        problems = compare(typical_text, text, corner)
        for problem in problems:
            print("FAIL %s %s" % (corner, problem))
        failures += len(problems)
        with open(path, "w") as handle:
            handle.write(text)
        print("wrote %s" % path)

    with open(lef) as handle:
        lef_text = antenna_lef(handle.read(), options.antenna_area)
    count = lef_text.count("ANTENNAGATEAREA")
    if count == 0:
        print("FAIL no input pin got an antenna gate area")
        failures += 1
    path = os.path.join(options.out, "%s.lef" % MACRO)
    with open(path, "w") as handle:
        handle.write(lef_text)
    print("wrote %s (%d input pins with ANTENNAGATEAREA %s)" % (path, count, options.antenna_area))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
