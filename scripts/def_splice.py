#!/usr/bin/env python3
"""Splice the changed nets of a metal-only change into the base DEF."""

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the layout before the change")
    parser.add_argument("--routed", required=True, help="DEF whose changed nets were routed anew")
    parser.add_argument("--nets", required=True, help="file of the changed net names, one a line")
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

    start, end, _, _ = base_sections["NETS"]
    section = f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n"
    with open(args.out, "w") as out:
        out.write(base[:start] + section + base[end:])
    print(f"def_splice: {replaced} nets replaced, {added} nets added, {len(entries) - replaced - added} kept")


if __name__ == "__main__":
    main()
