#!/usr/bin/env python3
"""Hold buffers by path class, with the worst hold slack of each class, as reStructuredText tables.

Every hold buffer (hold<number>) is given the classes of the paths through it. The measurement lists, for
each buffer and mode, the startpoints that reach its input (input ports, register clock pins with their
clocks) and the endpoints that its output reaches (register data and scan pins with their clocks, SRAM
pins, output ports), over the timer's arcs in that mode. Every such startpoint reaches every such endpoint
through the buffer, so each pair is a path through it. A pair's class:

- to an output port: port (to output ports); to an SRAM input: macro pin; to a scan pin (SCD, SCE): scan;
  to a clock gate's enable: gate enable;
- else from an input port: port (from input ports);
- else register to register, by the launching and capturing clocks of the func mode: clk_sym to clk_dsp or
  clk_dsp to clk_sym is a crossing, one clock is "register, one clock", clk_ring with either other clock
  is a clk_ring crossing. In shift mode every register runs on scan_clk, so a register pin decides there
  only if the func mode does not reach it from the buffer (then it is one clock).

An input of a combinational cell whose arcs case analysis cuts in one mode (a reset bypass mux) ends the
search there; it is passed over in that mode when the buffer has a class in the other mode. A cell output
that drives nothing (the router's antenna load buffers) ends a branch, which is passed over when the
buffer has a class through another.

A buffer with pairs of several classes is counted once, in a row of its own for that combination. A load
that is none of these endpoints, a register endpoint with no clocked or port startpoint, a clock pair
outside these classes, or a buffer that reaches no endpoint at all leaves the buffer unclassified, and
the check fails.
"""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
HOLD_AREA_MAX_PERCENT = 8.0
SETUP_CORNER = "ss"
CROSSING_CLOCKS = ("clk_sym", "clk_dsp")
RING_CLOCK = "clk_ring"
SCAN_PINS = ("SCD", "SCE")
# name, title, modes with a slack of their own
CLASSES = (
    ("crossing_sym_dsp", "crossing clk_sym to clk_dsp", ("func",)),
    ("crossing_dsp_sym", "crossing clk_dsp to clk_sym", ("func",)),
    ("one_clock", "register, one clock", MODES),
    ("ring_crossing", "crossing with clk_ring", ("func",)),
    ("macro_pin", "SRAM input pins", MODES),
    ("scan", "scan pins (SCD, SCE)", MODES),
    ("port_in", "from input ports", MODES),
    ("port_out", "to output ports", MODES),
    ("gate_enable", "clock gate enables", MODES),
)
TITLES = {name: title for name, title, modes in CLASSES}
SETUP_CLASSES = ("crossing_sym_dsp", "crossing_dsp_sym")
SHOWN_UNCLASSIFIED = 20


class TableError(Exception):
    pass


def read_measurement(path, mode, corner):
    if not path.exists():
        raise TableError(f"{path} is missing")
    data = {"header": {}, "slack": {}, "setup": {}, "masters": {}, "buffers": {}, "launches": {}, "loads": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("stage", "mode", "corner", "parasitics") and len(fields) == 2:
            data["header"][kind] = fields[1]
        elif kind == "cells" and len(fields) == 2:
            data["cell_area"] = float(fields[1])
        elif kind == "hold" and len(fields) == 3:
            data["hold_count"] = int(fields[1])
            data["hold_area"] = float(fields[2])
        elif kind == "hold_master" and len(fields) == 3:
            data["masters"][fields[1]] = int(fields[2])
        elif kind == "hold_buffer" and len(fields) == 4:
            data["buffers"][fields[1]] = (fields[2], float(fields[3]))
            data["launches"][fields[1]] = []
            data["loads"][fields[1]] = []
        elif kind in ("hold_launch", "hold_load") and len(fields) == 5:
            if fields[1] not in data["buffers"]:
                raise TableError(f"{path}:{number}: {kind} of an unlisted hold buffer {fields[1]}")
            clocks = () if fields[4] == "-" else tuple(fields[4].split(","))
            table = "launches" if kind == "hold_launch" else "loads"
            data[table][fields[1]].append((fields[2], fields[3], clocks))
        elif kind in ("slack", "setup") and len(fields) == 4:
            value = None if fields[2] == "none" else float(fields[2])
            data[kind][fields[1]] = (value, fields[3])
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise TableError(f"{path}:{number}: line not understood: {line[:100]}")
    if not ended:
        raise TableError(f"{path} ends early")
    if data["header"].get("mode") != mode or data["header"].get("corner") != corner:
        raise TableError(f"{path} holds {data['header'].get('mode')} at {data['header'].get('corner')}")
    for key in ("cell_area", "hold_count", "hold_area"):
        if key not in data:
            raise TableError(f"{path} has no {key.replace('_', ' ')}")
    if len(data["buffers"]) != data["hold_count"]:
        raise TableError(f"{path} traces {len(data['buffers'])} of {data['hold_count']} hold buffers")
    for name, title, modes in CLASSES + (("all", "all paths", MODES),):
        if mode in modes and name not in data["slack"]:
            raise TableError(f"{path} has no slack of class {name}")
    if mode == "func":
        for name in SETUP_CLASSES:
            if name not in data["setup"]:
                raise TableError(f"{path} has no setup slack of class {name}")
    if data["cell_area"] <= 0:
        raise TableError(f"{path}: no standard-cell area")
    return data


def clock_class(launch, capture):
    if launch == capture:
        return "one_clock"
    if (launch, capture) == CROSSING_CLOCKS:
        return "crossing_sym_dsp"
    if (capture, launch) == CROSSING_CLOCKS:
        return "crossing_dsp_sym"
    if RING_CLOCK in (launch, capture) and {launch, capture} - {RING_CLOCK} <= set(CROSSING_CLOCKS):
        return "ring_crossing"
    return None


def register_classes(launches, pin, capture, mode, problems):
    """Classes of the pairs from the buffer's startpoints to one register data pin."""
    classes = set()
    known = len(problems)
    for kind, start, clocks in launches:
        if kind == "input_port":
            classes.add("port_in")
        elif kind == "register":
            for launch in clocks:
                for clock in capture:
                    name = clock_class(launch, clock)
                    if name is None:
                        problems.append(f"{start} ({launch}) to {pin} ({clock}) in {mode} mode fits no class")
                    else:
                        classes.add(name)
        # Tie cells and undriven pins launch nothing.
    if not classes and len(problems) == known:
        problems.append(f"{pin} has no startpoint with a clock or an input port in {mode} mode")
    return classes


def attribute(func, shift):
    """Classes of each hold buffer from the func and shift measurements of one corner, and the problems."""
    if func["buffers"] != shift["buffers"]:
        raise TableError("the func and shift sessions list different hold buffers")
    result = {}
    for buffer in func["buffers"]:
        classes = set()
        problems = []
        func_registers = {pin for kind, pin, clocks in func["loads"][buffer]
                          if kind.startswith("register:") and kind.split(":", 1)[1] not in SCAN_PINS}
        blocked = []
        dangling = []
        for mode, data in (("func", func), ("shift", shift)):
            for kind, pin, clocks in data["loads"][buffer]:
                if kind.startswith("blocked:"):
                    blocked.append(f"{pin} ({kind.split(':', 1)[1]}) ends every path in {mode} mode")
                elif kind.startswith("dangling:"):
                    dangling.append(f"its paths end at {pin} ({kind.split(':', 1)[1]}), which drives nothing")
                elif kind == "gate_enable":
                    classes.add("gate_enable")
                elif kind == "output_port":
                    classes.add("port_out")
                elif kind == "macro_pin":
                    classes.add("macro_pin")
                elif kind.startswith("register:") and kind.split(":", 1)[1] in SCAN_PINS:
                    classes.add("scan")
                elif kind.startswith("register:"):
                    if mode == "shift" and pin in func_registers:
                        continue
                    classes |= register_classes(data["launches"][buffer], pin, clocks, mode, problems)
                elif pin.startswith(f"{buffer}/"):
                    problems.append(f"its output {pin} drives nothing that is timed")
                else:
                    what = kind.split(":", 1)[1] if ":" in kind else kind
                    problems.append(f"load {pin} ({what}) is no register data or scan pin, SRAM pin or output port")
        if blocked and not classes:
            problems.extend(blocked)
        if dangling and not classes:
            problems.extend(dangling)
        if not func["loads"][buffer] and not shift["loads"][buffer]:
            problems.append("reaches no timing endpoint (only antenna diodes or nothing on its output)")
        result[buffer] = (frozenset(classes), tuple(sorted(set(problems))))
    return result


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(("     - " + str(cell)).rstrip() for cell in row[1:])
    return "\n".join(lines)


def slack_text(value):
    return "no hold check" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--rst", type=Path, required=True)
    args = parser.parse_args()

    try:
        runs = {(mode, corner): read_measurement(args.folder / f"{mode}_{corner}.tsv", mode, corner)
                for mode in MODES for corner in CORNERS}
        first = runs[("func", "ss")]
        for key, data in runs.items():
            if (data["hold_count"], data["hold_area"], data["cell_area"]) != \
                    (first["hold_count"], first["hold_area"], first["cell_area"]):
                raise TableError(f"cell counts differ between sessions ({key[0]} {key[1]})")
        # The repair saw all corners of both modes at once, so the attribution is one for the layout.
        # It is made at each corner and must come out the same.
        attributions = {corner: attribute(runs[("func", corner)], runs[("shift", corner)]) for corner in CORNERS}
        for corner in CORNERS[1:]:
            if attributions[corner] != attributions[CORNERS[0]]:
                differ = sorted(name for name in attributions[corner]
                                if attributions[corner][name] != attributions[CORNERS[0]].get(name))
                raise TableError(f"the attribution at {corner} differs from {CORNERS[0]}, "
                                 f"for {len(differ)} buffers such as {', '.join(differ[:3])}")
    except (TableError, ValueError) as error:
        print(f"hold-table FAIL: {error}")
        return 1
    attribution = attributions[CORNERS[0]]

    share = 100.0 * first["hold_area"] / first["cell_area"]
    buffer_rows = [[first["hold_count"], f"{first['hold_area']:.0f}", f"{first['cell_area']:.0f}", f"{share:.2f}",
                    f"{HOLD_AREA_MAX_PERCENT:.0f}"]]
    master_rows = [[name, count] for name, count in sorted(first["masters"].items(), key=lambda item: -item[1])]

    # Count and area of each class and each combination
    groups = {}
    unclassified = []
    for buffer, (classes, problems) in sorted(attribution.items()):
        if problems:
            unclassified.append((buffer, problems))
            continue
        count, area = groups.get(classes, (0, 0.0))
        groups[classes] = (count + 1, area + first["buffers"][buffer][1])

    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    rows = []
    negative = []
    for name, title, modes in CLASSES:
        count, area = groups.get(frozenset([name]), (0, 0.0))
        row = [title, count, f"{area:.0f}"]
        for mode, corner in columns:
            if mode not in modes:
                row.append("n/a")
                continue
            value, endpoint = runs[(mode, corner)]["slack"][name]
            row.append(slack_text(value))
            if value is not None and value < 0:
                negative.append(f"{title}, {mode} {corner}: {value:.3f} ns at {endpoint}")
        if name in SETUP_CLASSES:
            value, endpoint = runs[("func", SETUP_CORNER)]["setup"][name]
            row.append("none" if value is None else f"{value:.3f}")
        else:
            row.append("")
        rows.append(row)
    order = {name: index for index, (name, title, modes) in enumerate(CLASSES)}
    several = sorted((classes for classes in groups if len(classes) > 1),
                     key=lambda classes: (-groups[classes][0], sorted(order[name] for name in classes)))
    for classes in several:
        count, area = groups[classes]
        title = "several: " + " + ".join(TITLES[name] for name in sorted(classes, key=order.get))
        rows.append([title, count, f"{area:.0f}"] + [""] * (len(columns) + 1))
    if unclassified:
        area = sum(first["buffers"][buffer][1] for buffer, problems in unclassified)
        rows.append(["no class (check fails)", len(unclassified), f"{area:.0f}"] + [""] * (len(columns) + 1))
    total = [runs[(mode, corner)]["slack"]["all"][0] for mode, corner in columns]
    rows.append(["all hold buffers, all paths", first["hold_count"], f"{first['hold_area']:.0f}"]
                + [slack_text(value) for value in total] + [""])

    text = "\n\n".join([
        rst_table(["hold buffers", "area (um2)", "standard-cell area (um2)", "share (%)", "limit (%)"], buffer_rows),
        rst_table(["hold buffer cell", "count"], master_rows) if master_rows else "No hold buffers.",
        rst_table(["path class", "hold buffers", "area (um2)"] + [f"{mode} {corner}" for mode, corner in columns]
                  + [f"setup, func {SETUP_CORNER}"], rows),
    ]) + "\n"
    args.rst.write_text(text)

    print(f"stage {first['header']['stage']}, parasitics from {first['header']['parasitics']}, "
          "worst hold slack in ns with the derates of each mode's SDC; the last column is the worst setup slack; "
          "hold buffers counted once for the layout, from the paths through them in both modes")
    print(text)
    for line in negative:
        print(f"note: negative hold slack, {line}")
    for buffer, problems in unclassified[:SHOWN_UNCLASSIFIED]:
        master = first["buffers"][buffer][0]
        print(f"FAIL hold buffer {buffer} ({master}) in no path class: {problems[0]}"
              + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    if len(unclassified) > SHOWN_UNCLASSIFIED:
        print(f"FAIL and {len(unclassified) - SHOWN_UNCLASSIFIED} more hold buffers in no path class")

    failures = []
    if share > HOLD_AREA_MAX_PERCENT:
        failures.append(f"{first['hold_count']} hold buffers, {first['hold_area']:.0f} um2, {share:.2f}% of "
                        f"standard-cell area (at most {HOLD_AREA_MAX_PERCENT:.0f}%)")
    if unclassified:
        failures.append(f"{len(unclassified)} of {first['hold_count']} hold buffers in no path class")
    if failures:
        print(f"hold-table FAIL: {'; '.join(failures)}")
        return 1
    print(f"hold-table PASS: {first['hold_count']} hold buffers, {first['hold_area']:.0f} um2, {share:.2f}% of "
          f"standard-cell area (at most {HOLD_AREA_MAX_PERCENT:.0f}%), each in a path class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
