#!/usr/bin/env python3
"""Hold a placed murter_rft DEF to the floorplan and scan targets.

Checks utilization, SRAM orientation and keep-outs, blockages, pin sides,
routing layers and, on a stitched DEF, the eight scan chains.
"""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
EXPECTED_ORIENT = {
    "u_tx_sram0": "FN", "u_tx_sram1": "N", "u_tap_sram": "N",
    "u_err_sram0": "FE", "u_err_sram1": "FS", "u_err_sram2": "FS", "u_err_sram3": "E",
}
TIE_CELL = "sky130_fd_sc_hd__conb_1"
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set ::flow\((\w+)\) (.+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"MACRO (\S+)(.*?)END\s+\1", text, re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if name == MACRO:
                for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                    rects = re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                    if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2) or not rects:
                        continue
                    pins[pin.group(1)] = [tuple(float(v) for v in rect) for rect in rects]
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    unit = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(v) / unit for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / unit, y / unit, (x + count * step) / unit))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for comp in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", comp.group(3))
        design["components"][unescape(comp.group(1))] = {
            "master": comp.group(2),
            "x": float(place.group(1)) / unit if place else None,
            "y": float(place.group(2)) / unit if place else None,
            "orient": place.group(3) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for pin in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.S):
            if re.search(r"\+ USE (POWER|GROUND)", pin.group(3)):
                continue
            layer = re.search(r"\+ LAYER (\S+)", pin.group(3))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin.group(3))
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin.group(3))
            rect = None
            if place and shape:
                x, y = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(v) for v in shape.groups())
                rect = tuple(v / unit for v in (x + x0, y + y0, x + x1, y + y1))
            design["pins"][unescape(pin.group(1))] = {
                "net": unescape(pin.group(2)),
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / unit if place else None,
                "y": float(place.group(2)) / unit if place else None,
                "rect": rect,
            }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", net.group(2))
        design["nets"][unescape(net.group(1))] = [(unescape(a), unescape(b)) for a, b in terms]
        design.setdefault("routed_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (\S+)", net.group(2)))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for blockage in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            box = tuple(float(v) / unit for v in blockage.groups()[1:])
            kind = "soft" if "SOFT" in blockage.group(1) else ("partial" if "PARTIAL" in blockage.group(1) else "hard")
            design["blockages"].append((kind, box))
    return design


def transform(rect, orient, width, height):
    """Master coordinates to placed offsets from the placed lower-left corner."""
    x0, y0, x1, y1 = rect
    points = []
    for x, y in ((x0, y0), (x1, y1)):
        points.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FE": (height - y, width - x), "FW": (y, x),
        }[orient])
    return (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
            max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print("%s %s" % ("PASS" if ok else "FAIL", message))
        if not ok:
            self.failures += 1


def pin_usage(design, inst, pin):
    """used, tie or open, by what else the pin's net reaches."""
    for net, terms in design["nets"].items():
        if (inst, pin) in terms:
            others = [t for t in terms if t != (inst, pin)]
            if any(t[0] != "PIN" and design["components"].get(t[0], {}).get("master") == TIE_CELL for t in others):
                return "tie"
            return "used" if others else "open"
    return "open"


def macro_boxes(design, sizes):
    boxes = {}
    for name, comp in design["components"].items():
        if comp["master"] != MACRO:
            continue
        width, height = sizes[MACRO]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
    return boxes


def short_name(name):
    match = re.match(r"(u_[a-z]+_sram\d?)", name)
    return match.group(1) if match else name


def check_floorplan(design, sizes, lef_pins, settings, checker, final=False, target=None):
    channel = float(settings["channel"])
    margin = float(settings["tie_margin"])
    if target is None:
        target = float(settings["utilization"]) * 100
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    boxes = macro_boxes(design, sizes)

    # Utilization
    cell_area = 0.0
    for comp in design["components"].values():
        if comp["master"] in (TAP_CELL,) or comp["master"] not in sizes:
            continue
        width, height = sizes[comp["master"]]
        cell_area += width * height
    utilization = 100 * cell_area / core_area
    if final:
        print("note: utilization %.1f%% is not judged on a final DEF, whose fill covers the core" % utilization)
    else:
        checker.check(abs(utilization - target) <= 2.0,
                      "utilization %.1f%% is within 2 points of %.1f%% (cells and SRAMs over the core, taps left out)" % (utilization, target))
    width, height = core[2] - core[0], core[3] - core[1]
    checker.check(1.4 <= width / height <= 1.6, "core %.1f x %.1f um has an aspect of %.2f:1" % (width, height, width / height))

    # SRAMs: count, orientation, inside the core, no overlap
    checker.check(len(boxes) == 7, "%d SRAM instances" % len(boxes))
    for name, box in boxes.items():
        short = short_name(name)
        orient = design["components"][name]["orient"]
        checker.check(EXPECTED_ORIENT.get(short) == orient, "%s orientation %s (expected %s)" % (short, orient, EXPECTED_ORIENT.get(short)))
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        checker.check(inside, "%s lies inside the core" % short)
        for other, other_box in boxes.items():
            if other <= name:
                continue
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            checker.check(not overlap, "%s and %s do not overlap" % (short, short_name(other)))

    # Edges: used pins face a channel, tie-off edges keep a band of rows for their tie cells
    for name, box in boxes.items():
        comp = design["components"][name]
        width, height = sizes[MACRO]
        edges = {"west": set(), "east": set(), "south": set(), "north": set()}
        for pin, rects in lef_pins.items():
            placed = transform(rects[0], comp["orient"], width, height)
            distances = {"west": placed[0], "south": placed[1],
                         "east": (box[2] - box[0]) - placed[2], "north": (box[3] - box[1]) - placed[3]}
            side = min(distances, key=distances.get)
            edges[side].add(pin_usage(design, name, pin))
        for side, kinds in edges.items():
            if not kinds or kinds == {"open"}:
                continue
            space = clearance(box, side, boxes, name, core)
            short = short_name(name)
            if "used" in kinds:
                checker.check(space >= channel - 0.5,
                              "%s %s edge has used pins and %.1f um of channel (at least %.0f)" % (short, side, space, channel))
                strip = blockage_beside(design["blockages"], box, side)
                checker.check(strip, "%s %s edge has a blockage in its channel" % (short, side))
            else:
                checker.check(space >= margin - 0.01,
                              "%s %s edge has tie-offs only and %.1f um of margin (at least %.0f)" % (short, side, space, margin))
    checker.check(any(kind == "hard" for kind, _ in design["blockages"]), "hard blockage present between SRAMs")
    checker.check(any(kind in ("soft", "partial") for kind, _ in design["blockages"]), "soft or partial blockages present at pin edges")
    return boxes, core


def clearance(box, side, boxes, name, core):
    """Free distance from one macro edge to the next macro or the core edge in front of it."""
    if side == "west":
        space = box[0] - core[0]
    elif side == "east":
        space = core[2] - box[2]
    elif side == "south":
        space = box[1] - core[1]
    else:
        space = core[3] - box[3]
    for other, other_box in boxes.items():
        if other == name:
            continue
        if side in ("west", "east") and other_box[1] < box[3] and box[1] < other_box[3]:
            gap = box[0] - other_box[2] if side == "west" else other_box[0] - box[2]
        elif side in ("south", "north") and other_box[0] < box[2] and box[0] < other_box[2]:
            gap = box[1] - other_box[3] if side == "south" else other_box[1] - box[3]
        else:
            continue
        if gap >= 0:
            space = min(space, gap)
    return space


def blockage_beside(blockages, box, side):
    for kind, (x0, y0, x1, y1) in blockages:
        if side == "west" and abs(x1 - box[0]) < 0.5 and y0 < box[3] and box[1] < y1:
            return True
        if side == "east" and abs(x0 - box[2]) < 0.5 and y0 < box[3] and box[1] < y1:
            return True
        if side == "south" and abs(y1 - box[1]) < 0.5 and x0 < box[2] and box[0] < x1:
            return True
        if side == "north" and abs(y0 - box[3]) < 0.5 and x0 < box[2] and box[0] < x1:
            return True
    return False


def check_pins(design, boxes, settings, checker):
    die = design["die"]
    by_short = {short_name(name): box for name, box in boxes.items()}
    channel = float(settings["channel"])
    middle = (by_short["u_err_sram1"][2] + by_short["u_err_sram2"][0]) / 2

    def edge(pin):
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    groups = [
        ("capture", r"cap_", "west", lambda p: p["y"] > by_short["u_err_sram0"][3], "above u_err_sram0"),
        ("tap port", r"tap_", "east", lambda p: p["y"] > by_short["u_err_sram3"][3], "above u_err_sram3"),
        ("ring", r"ring_", "north", lambda p: by_short["u_tx_sram1"][2] < p["x"] < by_short["u_tap_sram"][0], "between u_tx_sram1 and u_tap_sram"),
        ("clocks", r"(clk_|scan_clk$)", "south", lambda p: abs(p["x"] - middle) <= channel / 2, "in the clock channel"),
        ("resets and test", r"(rst_|scan_mode|scan_en|scan_in|scan_out)", "south", lambda p: abs(p["x"] - middle) <= channel, "beside the clocks"),
    ]
    for label, pattern, side, where, text in groups:
        pins = [(name, pin) for name, pin in design["pins"].items() if re.match(pattern, name) and pin["x"] is not None]
        wrong = [name for name, pin in pins if edge(pin) != side or not where(pin)]
        checker.check(pins and not wrong, "%s pins (%d) on the %s edge %s%s" % (label, len(pins), side, text,
                                                                             "" if not wrong else ", not: %s" % " ".join(wrong[:5])))


def check_layers(design, settings, checker):
    top = settings["max_layer"]
    checker.check(top == "met4", "signal routing stops at %s" % top)
    limit = LAYER_ORDER.index(top)
    high_pins = [n for n, p in design["pins"].items() if p["layer"] and p["layer"] in LAYER_ORDER and LAYER_ORDER.index(p["layer"]) > limit]
    checker.check(not high_pins, "no signal pin above %s%s" % (top, "" if not high_pins else ": %s" % " ".join(high_pins[:5])))
    high_wires = [l for l in design.get("routed_layers", set()) if l in LAYER_ORDER and LAYER_ORDER.index(l) > limit]
    checker.check(not high_wires, "no signal wire above %s" % top)


def check_chains(design, settings, checker):
    count = int(settings["scan_chains"])
    driver_of = {}
    readers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            readers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    scan_flops = {name for name, comp in design["components"].items() if re.search(r"__s(e)?df", comp["master"])}
    # On a routed layout hold and slew buffers can stand in a chain, so the next chain pin is looked for
    # behind buffers too (a scan input can pass a long hold buffer chain).
    def is_buffer(inst):
        return re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", design["components"].get(inst, {}).get("master", ""))

    def chain_step(net, chain):
        nets = [net]
        for _ in range(40):
            for current in nets:
                if ("PIN", "scan_out[%d]" % chain) in readers.get(current, []):
                    return "end", None
                step = [(i, p) for i, p in readers.get(current, []) if p == "SCD"
                        or (p == "D" and "dlxtn" in design["components"].get(i, {}).get("master", ""))]
                if step:
                    return "step", step
            nets = [net_of.get((i, "X")) for current in nets for i, p in readers.get(current, []) if p == "A" and is_buffer(i)]
            nets = [n for n in nets if n is not None]
        return "none", []

    seen = set()
    for chain in range(count):
        net = design["pins"].get("scan_in[%d]" % chain, {}).get("net")
        length = 0
        reached = False
        for _ in range(len(scan_flops) + 1000):
            if net is None:
                break
            kind, step = chain_step(net, chain)
            if kind == "end":
                reached = True
                break
            if len(step) != 1:
                break
            inst = step[0][0]
            if inst in scan_flops:
                if inst in seen:
                    break
                seen.add(inst)
                length += 1
            net = net_of.get((inst, "Q"))
        checker.check(reached and length > 0, "scan chain %d runs from scan_in[%d] to scan_out[%d] through %d flops" % (chain, chain, chain, length))
    checker.check(len(seen) == len(scan_flops), "every scan flop is on exactly one chain (%d of %d)" % (len(seen), len(scan_flops)))


def read_moves(path, checker):
    """SRAM shifts from the outline table's places, by instance name."""
    moves = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            understood = fields[0] == "move" and len(fields) == 4
            checker.check(understood, "macro moves line understood: %s" % line.strip())
            if understood:
                moves[fields[1]] = (float(fields[2]), float(fields[3]))
    return moves


def check_outline(design, path, checker, moves=None):
    """The die, SRAM places and signal pins equal the outline table's, to the nanometre. An SRAM
    that the moves name stands exactly that far from its table place."""
    moves = moves or {}
    die, macros, pins = None, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "die":
                die = tuple(float(v) for v in fields[1:5])
            elif fields[0] == "macro":
                macros[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif fields[0] == "pin":
                pins[fields[1]] = (fields[2], tuple(float(v) for v in fields[3:7]))
            else:
                checker.check(False, "outline table line understood: %s" % line.strip())

    def same(a, b):
        return all(abs(x - y) < 0.0005 for x, y in zip(a, b))

    checker.check(die is not None and same(design["die"], die),
                  "die %s as in the outline table (%s)" % (design["die"], die))
    for name, (dx, dy) in sorted(moves.items()):
        checker.check(name in macros, "moved SRAM %s is in the outline table" % name)
        if name in macros:
            x, y, orient = macros[name]
            macros[name] = (round(x + dx, 3), round(y + dy, 3), orient)
            print("note: %s is placed (%.2f, %.2f) um from its outline table place" % (name, dx, dy))
    moved = []
    for name, (x, y, orient) in sorted(macros.items()):
        comp = design["components"].get(name)
        if not comp or comp["x"] is None or not same((comp["x"], comp["y"]), (x, y)) or comp["orient"] != orient:
            moved.append(name)
    checker.check(macros and not moved, "%d SRAMs at the outline table's places%s%s" %
                  (len(macros), " with the listed moves" if moves else "",
                   "" if not moved else ", moved: %s" % " ".join(moved)))
    moved = []
    for name, (layer, rect) in sorted(pins.items()):
        pin = design["pins"].get(name)
        if not pin or pin["layer"] != layer or pin["rect"] is None or not same(pin["rect"], rect):
            moved.append(name)
    extra = sorted(set(design["pins"]) - set(pins))
    checker.check(pins and not moved and not extra, "%d signal pins at the outline table's shapes%s%s" %
                  (len(pins), "" if not moved else ", moved: %s" % " ".join(moved[:8]),
                   "" if not extra else ", not in the table: %s" % " ".join(extra[:8])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF")
    parser.add_argument("--stitched", help="DEF after chain stitching")
    parser.add_argument("--final", action="store_true",
                        help="the DEF is a final layout: every rule but the utilization, which fill makes meaningless")
    parser.add_argument("--lef", required=True, help="SRAM LEF used by the flow")
    parser.add_argument("--outline", help="outline table whose die, SRAM places and pins the layout keeps")
    parser.add_argument("--moves", help="SRAM shifts from the outline table's places (flow/macro_moves.txt)")
    parser.add_argument("--utilization", type=float,
                        help="planned utilization in percent, in place of the settings' sizing figure")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"))
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes, lef_pins = read_lef_sizes([options.cell_lef, options.lef])
    checker = Checker()
    design = read_def(options.def_file)
    boxes, core = check_floorplan(design, sizes, lef_pins, settings, checker, options.final, options.utilization)
    check_pins(design, boxes, settings, checker)
    check_layers(design, settings, checker)
    if options.outline:
        check_outline(design, options.outline, checker,
                      read_moves(options.moves, checker) if options.moves else None)
    if options.stitched:
        check_chains(read_def(options.stitched), settings, checker)
    print("floorplan check: %s (%d failed)" % ("FAIL" if checker.failures else "PASS", checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
