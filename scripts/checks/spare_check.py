#!/usr/bin/env python3
"""Hold the spare clusters of a murter_rft DEF to the plan table (flow/spares.txt) and write the spare table."""

import argparse
import re
import sys

import numpy

SPARE_NAME = "spare_"


def read_plan(path):
    plan = {"cells": [], "units": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 4:
                plan["cells"].append((words[1], words[2], int(words[3])))
            elif words[0] == "tie" and len(words) == 4:
                plan["tie"] = (words[1], words[2], words[3])
            elif words[0] == "unit" and len(words) == 2:
                plan["units"].append(words[1])
            elif words[0] in ("reach", "near", "unit_margin") and len(words) == 2:
                plan[words[0]] = float(words[1])
            elif words[0] == "area" and len(words) == 3:
                plan["area"] = (float(words[1]), float(words[2]))
            else:
                raise SystemExit("spare-check FAIL: %s line %d not understood: %s" % (path, number, line.strip()))
    for key in ("cells", "tie", "reach", "near", "unit_margin", "area", "units"):
        if not plan.get(key):
            raise SystemExit("spare-check FAIL: %s gives no %s" % (path, key))
    return plan


def read_lef(paths):
    """Size, class, pin directions and the SRAM's pin rectangles of every macro."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1\s", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(float(v) for v in rect)
                         for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[macro.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros


def unescape(name):
    return name.replace("\\", "")


def statements(handle, first):
    """Statements of a DEF section, each joined up to its closing semicolon."""
    text = [first]
    for line in handle:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text).strip()
            text = [""]


def read_def(path):
    design = {"components": {}, "nets": {}, "clock_nets": set(), "regions": {}, "units": None}
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("REGIONS"):
                sections.add("REGIONS")
                for statement in statements(handle, ""):
                    match = re.match(r"- (\S+) (.*);", statement)
                    points = [int(v) for v in re.findall(r"-?\d+", match.group(2).split("+")[0])]
                    design["regions"][unescape(match.group(1))] = [
                        tuple(points[i:i + 4]) for i in range(0, len(points) - 3, 4)]
            elif line.startswith("COMPONENTS"):
                sections.add("COMPONENTS")
                for statement in statements(handle, ""):
                    match = re.match(r"- (\S+) (\S+)", statement)
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if not match:
                        raise SystemExit("spare-check FAIL: component not understood: %s" % statement[:80])
                    design["components"][unescape(match.group(1))] = {
                        "master": match.group(2),
                        "x": int(place.group(1)) if place else None,
                        "y": int(place.group(2)) if place else None,
                        "orient": place.group(3) if place else None,
                    }
            elif line.startswith("NETS"):
                sections.add("NETS")
                for statement in statements(handle, ""):
                    match = re.match(r"- (\S+)(.*?)(?: \+ |;)", statement)
                    if not match:
                        raise SystemExit("spare-check FAIL: net not understood: %s" % statement[:80])
                    name = unescape(match.group(1))
                    design["nets"][name] = [(unescape(a), unescape(b))
                                            for a, b in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
                    if re.search(r"\+ USE CLOCK", statement):
                        design["clock_nets"].add(name)
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise SystemExit("spare-check FAIL: %s has no %s section" % (path, section))
    if not design["units"]:
        raise SystemExit("spare-check FAIL: %s gives no distance units" % path)
    return design


def placed_box(component, macro, units):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def pin_box(rect, orient, width, height, origin):
    """A macro pin rectangle on the die, for a placed orientation (DEF)."""
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FE": (height - y, width - x), "FW": (y, x),
        }[orient])
    xs = [origin[0] + c[0] for c in corners]
    ys = [origin[1] + c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


class Checker:
    def __init__(self):
        self.failed = []
        self.count = 0

    def report(self, name, ok, message, details=()):
        self.count += 1
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, message))
        for line in list(details)[:8]:
            print("  " + line)
        if not ok:
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", help="spare table (reStructuredText) to write")
    parser.add_argument("--placement", action="store_true",
                        help="a placed DEF: the area share is reported, and judged on the final layout only")
    parser.add_argument("--used", help="change list of a metal-only change: its spares are in use, and the "
                        "places and reach of the complete clusters left are reported, not judged")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    macros = read_lef(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    components = design["components"]
    checker = Checker()

    for name, component in components.items():
        if component["master"] not in macros or macros[component["master"]]["size"] is None:
            raise SystemExit("spare-check FAIL: no LEF size for %s (%s)" % (component["master"], name))
        if component["x"] is None:
            raise SystemExit("spare-check FAIL: %s is not placed" % name)

    def center(name):
        box = placed_box(components[name], macros[components[name]["master"]], units)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Spares by cluster
    tie_kind, tie_master, tie_pin = plan["tie"]
    kinds = {kind: (master, count) for kind, master, count in plan["cells"]}
    kinds[tie_kind] = (tie_master, 1)
    pattern = re.compile(r"^%s(.+)_(%s)_(\d+)$" % (SPARE_NAME, "|".join(
        re.escape(kind) for kind in sorted(kinds, key=len, reverse=True))))
    clusters = {}
    misnamed = []
    for name in components:
        if not name.startswith(SPARE_NAME):
            continue
        match = pattern.match(name)
        if not match:
            misnamed.append(name)
            continue
        clusters.setdefault(match.group(1), []).append((match.group(2), name))
    spare_of = {name: cluster for cluster, members in clusters.items() for kind, name in members}

    # Spares that a metal-only change put to use, with the nets the change list gives their pins
    used = {}
    if args.used:
        for line in open(args.used):
            fields = line.split()
            if len(fields) == 3 and not fields[0].startswith("#") and fields[0].startswith(SPARE_NAME):
                used.setdefault(fields[0], {})[fields[1]] = unescape(fields[2].lstrip("\\"))
        unknown = sorted(name for name in used if name not in spare_of)
        if not used or unknown:
            raise SystemExit("spare-check FAIL: the change list %s names %s" % (
                args.used, "no spare" if not used else "spares the DEF lacks: " + " ".join(unknown)))
    judged = checker.report if not args.used else (
        lambda name, ok, message, details=(): print("INFO %s: %s%s" % (name, message, "" if ok else ", short of the plan")))

    # Plan: every cluster complete
    complete = {}
    incomplete = []
    for cluster, members in sorted(clusters.items()):
        problems = []
        for kind, (master, count) in kinds.items():
            found = [name for member_kind, name in members if member_kind == kind]
            wrong = [name for name in found if components[name]["master"] != master]
            if len(found) != count:
                problems.append("%d %s of %d" % (len(found), kind, count))
            if wrong:
                problems.append("%s is %s, not %s" % (wrong[0], components[wrong[0]]["master"], master))
        if problems:
            incomplete.append("cluster %s: %s" % (cluster, ", ".join(problems)))
        elif any(name in used for kind, name in members):
            continue
        else:
            points = [center(name) for kind, name in members]
            complete[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    cells_per_cluster = sum(count for master, count in kinds.values())
    checker.report("plan", complete and not incomplete and not misnamed,
                   "%d clusters, %d complete with the %d cells of the plan and none in use%s" % (
                       len(clusters), len(complete), cells_per_cluster,
                       ", %d spare names outside the plan" % len(misnamed) if misnamed else ""),
                   incomplete + ["%s is not named spare_<cluster>_<kind>_<n>" % name for name in misnamed])
    sites = numpy.array(list(complete.values())) if complete else numpy.zeros((0, 2))
    site_names = list(complete)

    def nearest(point):
        if not len(sites):
            return None, float("inf")
        distances = numpy.hypot(sites[:, 0] - point[0], sites[:, 1] - point[1])
        index = int(numpy.argmin(distances))
        return site_names[index], float(distances[index])

    # Places
    serves = {cluster: [] for cluster in complete}
    missing = []
    near = plan["near"]
    region = design["regions"].get("crossing_cluster")
    if not region:
        missing.append("the DEF has no crossing_cluster region")
    else:
        boxes = [tuple(v / units for v in box) for box in region]
        inside = [c for c, (x, y) in complete.items() if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)]
        if inside:
            serves[inside[0]].append("crossing region")
        else:
            missing.append("no complete cluster in the crossing region")
    muxes = [center(name) for name in components if name.startswith("u_clock_mux_")]
    if not muxes:
        missing.append("no clock mux in the DEF")
    else:
        middle = (sum(p[0] for p in muxes) / len(muxes), sum(p[1] for p in muxes) / len(muxes))
        cluster, distance = nearest(middle)
        if distance <= near:
            serves[cluster].append("clock muxes")
        else:
            missing.append("no complete cluster within %.0f um of the clock muxes (nearest %.1f um)" % (near, distance))
    for unit in plan["units"]:
        points = [center(name) for name, component in components.items()
                  if name.startswith(unit) and not name.startswith(SPARE_NAME)
                  and "CLK" in macros[component["master"]]["pins"]]
        if not points:
            missing.append("unit %s has no registers in the DEF" % unit)
            continue
        xs = numpy.array([p[0] for p in points])
        ys = numpy.array([p[1] for p in points])
        margin = plan["unit_margin"]
        box = (numpy.percentile(xs, 10) - margin, numpy.percentile(ys, 10) - margin,
               numpy.percentile(xs, 90) + margin, numpy.percentile(ys, 90) + margin)
        inside = [c for c, (x, y) in complete.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if inside:
            serves[inside[0]].append(unit)
        else:
            missing.append("unit %s has no complete cluster in its region (%.0f, %.0f) to (%.0f, %.0f)" % ((unit,) + box))
    sram_faces = 0
    for name, component in sorted(components.items()):
        macro = macros[component["master"]]
        if macro["class"] != "BLOCK":
            continue
        rects = [rect for pin, data in macro["pins"].items() if re.match(r"d(in|out)0\[", pin) for rect in data["rects"]]
        if not rects:
            continue
        sram_faces += 1
        origin = (component["x"] / units, component["y"] / units)
        boxes = [pin_box(rect, component["orient"], macro["size"][0], macro["size"][1], origin) for rect in rects]
        face = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        distances = {c: box_distance(point, face) for c, point in complete.items()}
        cluster = min(distances, key=distances.get) if distances else None
        if cluster is not None and distances[cluster] <= near:
            serves[cluster].append("%s data pins" % name.split(".")[0])
        else:
            missing.append("no complete cluster within %.0f um of the data pins of %s" % (near, name))
    gates = [name for name, component in components.items()
             if "dlclkp" in component["master"] and not name.startswith(SPARE_NAME)]
    for gate in sorted(gates):
        cluster, distance = nearest(center(gate))
        if distance <= near:
            serves[cluster].append("clock gate %s" % gate.replace(".u_cell", ""))
        else:
            missing.append("no complete cluster within %.0f um of clock gate %s (nearest %.1f um)" % (near, gate, distance))
    judged("places", not missing,
                   "the crossing region, the clock muxes, %d units, %d SRAM data pin faces and %d clock gates, "
                   "each with a complete cluster in place" % (len(plan["units"]), sram_faces, len(gates)), missing)

    # Reach of every function cell
    function = [name for name, component in components.items()
                if not name.startswith(SPARE_NAME)
                and macros[component["master"]]["class"] not in ("BLOCK", "CORE WELLTAP", "CORE SPACER")]
    points = numpy.array([center(name) for name in function])
    if len(sites) and len(points):
        best = numpy.full(len(points), numpy.inf)
        for x, y in sites:
            best = numpy.minimum(best, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        far = numpy.where(best > plan["reach"])[0]
        worst = int(numpy.argmax(best))
        details = ["%s at (%.1f, %.1f), %.1f um" % (function[i], points[i][0], points[i][1], best[i])
                   for i in far[numpy.argsort(-best[far])]]
        judged("reach", len(far) == 0,
                       "%d of %d function cells within %.0f um of a complete cluster, worst %.1f um (%s)" % (
                           len(points) - len(far), len(points), plan["reach"], best[worst], function[worst]), details)
    else:
        checker.report("reach", False, "%d function cells and %d complete clusters" % (len(points), len(sites)))

    # Area
    def area(names):
        return sum(macros[components[n]["master"]]["size"][0] * macros[components[n]["master"]]["size"][1] for n in names)
    spare_area = area([n for n in components if n.startswith(SPARE_NAME)])
    function_area = area(function)
    # The share is of the block's standard-cell area, which the spares are part of.
    percent = 100.0 * spare_area / (function_area + spare_area) if function_area else float("inf")
    low, high = plan["area"]
    # The trees, hold buffers and repairs add about 13% of cells after placement, so the share is a
    # target of the final layout and a placed DEF only reports it.
    if args.placement:
        print("INFO area: %.0f um2 of spares, %.2f%% of the placed standard-cell area, not judged before the "
              "final layout, limits %.1f to %.1f%%" % (spare_area, percent, low, high))
    else:
        checker.report("area", low <= percent <= high,
                       "%.0f um2 of spares, %.2f%% of the standard-cell area (%.0f um2 of function cells and the "
                       "spares, taps, fill, decap and SRAMs left out), limits %.1f to %.1f%%" % (
                           spare_area, percent, function_area, low, high))

    # Connections
    pins_on = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pins_on[term] = net

    def pin_direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return macros[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    # Spares in use: every pin on the net of the change list, and no input left on a tie
    if used:
        wrong = []
        for name, pins in sorted(used.items()):
            macro = macros[components[name]["master"]]
            for pin, net in sorted(pins.items()):
                if pins_on.get((name, pin)) != net:
                    wrong.append("%s/%s is on %s, not %s" % (name, pin, pins_on.get((name, pin)), net))
            if components[name]["master"] == tie_master:
                continue
            for pin, data in macro["pins"].items():
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND") and pin not in pins:
                    wrong.append("%s/%s is in use but left on %s" % (name, pin, pins_on.get((name, pin))))
        by_cluster = {}
        for name in used:
            by_cluster.setdefault(spare_of[name], []).append(name[len(SPARE_NAME) + len(spare_of[name]) + 1:])
        checker.report("used", not wrong, "%d spares in use in %d clusters: %s" % (
            len(used), len(by_cluster), "; ".join("%s %s" % (cluster, " ".join(sorted(kinds_used)))
                                                 for cluster, kinds_used in sorted(by_cluster.items()))), wrong)

    open_inputs = []
    for name, cluster in sorted(spare_of.items()):
        if name in used:
            continue
        macro = macros[components[name]["master"]]
        for pin, data in macro["pins"].items():
            if data["use"] in ("POWER", "GROUND") or data["direction"] != "INPUT":
                continue
            net = pins_on.get((name, pin))
            if net is None:
                open_inputs.append("%s/%s is open" % (name, pin))
                continue
            terms = design["nets"][net]
            drivers = [t for t in terms if t[0] == "PIN" or pin_direction(*t) != "INPUT"]
            tie = "%s%s_%s_0" % (SPARE_NAME, cluster, tie_kind)
            others = [t for t in terms if t not in drivers and spare_of.get(t[0]) != cluster]
            if drivers != [(tie, tie_pin)] or others:
                open_inputs.append("%s/%s is on %s, driven by %s%s" % (
                    name, pin, net, " ".join("/".join(t) for t in drivers) or "nothing",
                    ", with %d loads outside the cluster" % len(others) if others else ""))
    tied = sum(1 for name in spare_of if name not in used for pin, data in macros[components[name]["master"]]["pins"].items()
               if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND"))
    checker.report("ties", not open_inputs and tied > 0,
                   "%d spare inputs, %d not on their cluster's tie net alone" % (tied, len(open_inputs)), open_inputs)

    used_outputs = []
    outputs = 0
    for name, cluster in sorted(spare_of.items()):
        if name in used:
            continue
        macro = macros[components[name]["master"]]
        for pin, data in macro["pins"].items():
            if data["direction"] != "OUTPUT" or data["use"] in ("POWER", "GROUND"):
                continue
            if name == "%s%s_%s_0" % (SPARE_NAME, cluster, tie_kind) and pin == tie_pin:
                continue
            outputs += 1
            net = pins_on.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                used_outputs.append("%s/%s drives %s" % (name, pin, net))
    checker.report("outputs", not used_outputs and outputs > 0,
                   "%d spare outputs, %d connected" % (outputs, len(used_outputs)), used_outputs)

    # Scan chains and clocks
    chain_nets = set()
    clock_nets = set(design["clock_nets"])
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                if re.match(r"scan_(in|out|en)\b", pin):
                    chain_nets.add(net)
                if re.match(r"(clk_\w+|scan_clk)$", pin):
                    clock_nets.add(net)
            elif instance not in spare_of:
                if pin in ("SCD", "SCE"):
                    chain_nets.add(net)
                if pin in ("CLK", "GATE_N") or pin.startswith("clk"):
                    clock_nets.add(net)
    touching = []
    for (instance, pin), net in pins_on.items():
        if instance in spare_of and instance not in used and (net in chain_nets or net in clock_nets):
            touching.append("%s/%s is on %s net %s" % (instance, pin, "scan" if net in chain_nets else "clock", net))
    checker.report("isolation", not touching,
                   "no spare pin on any of %d scan chain and scan enable nets or %d clock nets" % (
                       len(chain_nets), len(clock_nets)), sorted(touching))

    # Spare table
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(".. Generated by scripts/checks/spare_check.py from %s; not edited by hand.\n\n" % args.def_path)
            handle.write("Spare cells\n===========\n\n")
            handle.write("%d clusters, %d spare cells, %.0f um2, %.2f%% of the standard-cell area with %.0f um2 of "
                         "function cells. "
                         "Every function cell lies within %.1f um of a complete cluster.\n\n" % (
                             len(clusters), len(spare_of), spare_area, percent, function_area,
                             float(numpy.max(best)) if len(sites) and len(points) else float("inf")))
            handle.write(".. list-table::\n   :header-rows: 1\n\n   * - kind\n     - cell\n     - in a cluster\n"
                         "     - in all\n     - area (um2)\n")
            for kind, (master, count) in kinds.items():
                size = macros[master]["size"]
                handle.write("   * - %s\n     - %s\n     - %d\n     - %d\n     - %.1f\n" % (
                    kind, master, count, count * len(clusters), count * len(clusters) * size[0] * size[1]))
            handle.write("\n.. list-table::\n   :header-rows: 1\n\n   * - cluster\n     - x (um)\n     - y (um)\n"
                         "     - in place for\n")
            for cluster, (x, y) in sorted(complete.items(), key=lambda item: (item[1][1], item[1][0])):
                handle.write("   * - %s\n     - %.1f\n     - %.1f\n     - %s\n" % (
                    cluster, x, y, ", ".join(serves[cluster]) or ""))
            if used:
                handle.write("\nSpares in use by the change list %s (%d cells in %d clusters, which are no longer "
                             "complete):\n\n.. list-table::\n   :header-rows: 1\n\n   * - spare\n     - cell\n"
                             "     - pins and nets\n" % (args.used, len(used), len({spare_of[n] for n in used})))
                for name, pins in sorted(used.items()):
                    handle.write("   * - %s\n     - %s\n     - %s\n" % (
                        name, components[name]["master"].replace("sky130_fd_sc_hd__", ""),
                        ", ".join("%s %s" % (pin, net) for pin, net in sorted(pins.items()))))
        print("spare table: %s" % args.table)

    if checker.failed:
        print("spare-check FAIL: %d of %d checks failed (%s) on %s" % (
            len(checker.failed), checker.count, ", ".join(checker.failed), args.def_path))
        return 1
    print("spare-check PASS: %d clusters, %d spares, %.2f%% of the standard-cell area, on %s" % (
        len(complete), len(spare_of), percent, args.def_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
