#!/usr/bin/env python3
"""Splice the changed nets of a metal-only change into the base DEF."""

import argparse
import re
import sys


def units_of(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("def_splice: the DEF gives no distance units")
    return int(match.group(1))


def sections(text):
    """Start and end offsets of every top-level section of a DEF."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|GROUPS|REGIONS) \d+ ;\n"
                             r"(.*?)^END \1\n", text, re.S | re.M):
        found[match.group(1)] = (match.start(), match.end(), match.start(2), match.end(2))
    return found


def net_entries(body):
    """Net name and full entry text, in order, from the body of a NETS section."""
    entries = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.S | re.M):
        entries.append((match.group(1), match.group(0)))
    return entries


def wire_segments(entry):
    """Straight wire segments of a net entry, as (layer, axis, fixed coordinate, low, high) in DEF units."""
    segments = []
    for line in entry.split("\n"):
        line = line.strip().rstrip(";").strip()
        if not line.startswith(("+ ROUTED", "NEW")) or "RECT" in line:
            continue
        layer = line.replace("+ ROUTED", "NEW", 1).split()[1]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
        if len(points) != 2:
            continue
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if x1 == x2:
            segments.append((layer, "y", x1, min(y1, y2), max(y1, y2)))
        else:
            segments.append((layer, "x", y1, min(x1, x2), max(x1, x2)))
    return segments


def uncovered(old, new):
    """Length of the old segments that no new segment of the same layer and line covers."""
    total = 0
    for layer, axis, fixed, low, high in old:
        spans = sorted((a, b) for l, ax, f, a, b in new if (l, ax, f) == (layer, axis, fixed) and b > low and a < high)
        position = low
        for a, b in spans:
            if a > position:
                total += min(a, high) - position
            position = max(position, b)
            if position >= high:
                break
        total += max(0, high - position)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the layout before the change")
    parser.add_argument("--routed", required=True, help="DEF whose changed nets were routed anew")
    parser.add_argument("--nets", required=True, help="file of the changed net names, one a line")
    parser.add_argument("--grown", help="file of the changed nets that only gained pins, whose kept wire is reported")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    base_sections = sections(base)
    routed_sections = sections(routed)
    errors = []

    # Cells, pins and the grid must be the base's
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in base_sections or name not in routed_sections:
            errors.append(f"section {name} missing")
            continue
        start, end, _, _ = base_sections[name]
        routed_start, routed_end, _, _ = routed_sections[name]
        if base[start:end] != routed[routed_start:routed_end]:
            errors.append(f"section {name} differs from the base")
    if "NETS" not in base_sections or "NETS" not in routed_sections:
        sys.exit("def_splice: a NETS section is missing")

    _, _, body_start, body_end = base_sections["NETS"]
    base_nets = net_entries(base[body_start:body_end])
    routed_nets = dict(net_entries(routed[routed_sections["NETS"][2]:routed_sections["NETS"][3]]))
    base_names = {name for name, _ in base_nets}
    if len(base_names) != len(base_nets):
        errors.append("the base repeats a net")

    replaced = 0
    entries = []
    for name, entry in base_nets:
        if name in changed:
            if name not in routed_nets:
                errors.append(f"changed net {name} missing from the routed DEF")
                continue
            if "+ ROUTED" not in routed_nets[name]:
                errors.append(f"changed net {name} has no wire in the routed DEF")
            entry = routed_nets[name]
            replaced += 1
        entries.append(entry)
    added = 0
    for name in changed:
        if name not in base_names:
            if name not in routed_nets:
                errors.append(f"new net {name} missing from the routed DEF")
                continue
            if "+ ROUTED" not in routed_nets[name]:
                errors.append(f"new net {name} has no wire in the routed DEF")
            entries.append(routed_nets[name])
            added += 1
    if errors:
        for error in errors:
            print(f"def_splice: ERROR {error}")
        sys.exit(1)

    # Wire of release 1.3 that the router moved on nets that were to keep it
    if args.grown:
        base_entries = dict(base_nets)
        moved_total = 0
        for name in [line.strip() for line in open(args.grown) if line.strip()]:
            old = wire_segments(base_entries.get(name, ""))
            moved = uncovered(old, wire_segments(routed_nets.get(name, ""))) / units_of(base)
            moved_total += moved
            if moved > 0:
                print(f"def_splice: {name} lost {moved:.1f} um of its {sum(h - l for *_, l, h in old) / units_of(base):.1f} um "
                      "of wire to the router")
        print(f"def_splice: nets that only gained pins lost {moved_total:.1f} um of their wire to the router in all")

    start, end, _, _ = base_sections["NETS"]
    section = f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n"
    with open(args.out, "w") as out:
        out.write(base[:start] + section + base[end:])
    print(f"def_splice: {replaced} nets replaced, {added} nets added, {len(entries) - replaced - added} kept")


if __name__ == "__main__":
    main()
