#!/usr/bin/env python3
"""Judge the hand-off views from what the router's sessions saw, and read the GDS with KLayout."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "murter_rft"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 7
CELL_PREFIX = "sky130_fd_sc_hd__"
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ("func", "shift")
DESIGN_PARTS = {corner: f"design_{corner}" for corner in CORNERS}
PARTS = (*DESIGN_PARTS.values(), "abstract")
CLOCKS = {"func": 3, "shift": 1}
POWER_PINS = {"VPWR": "power", "VGND": "ground"}
# The model and the flat netlist time the same port paths, so their slacks differ only by rounding.
MODEL_TOLERANCE_NS = 0.02
# Names of the timer's arc roles in the printout
ROLES = {"Reg Clk to Q": "clock-to-output", "setup": "setup", "hold": "hold", "width": "pulse width",
         "period": "period", "min clock tree path": "early insertion", "max clock tree path": "late insertion"}
# One grid step of the kit
SIZE_TOLERANCE_UM = 0.005

# Warnings of the sessions that are expected, each with its reason
ALLOWED_WARNINGS = {
    # Fill and tap cells have no timing view.
    "ORD-2011": re.compile(r"LEF master sky130_fd_sc_hd__(fill_\d+|tapvpwrvgnd_1) has no liberty cell"),
}

# check_setup warnings that the SDCs leave on purpose
EXPECTED_SETUP = {
    "func": {
        # Resets carry only a bound, and scan_clk is no clock in this mode.
        "input ports missing set_input_delay": ["rst_dsp_n", "rst_ring_n", "rst_sym_n", "scan_clk"],
        # scan_out carries only a bound in this mode.
        "output ports missing set_output_delay": ["scan_out[[]*[]]"],
        # Port 1 of six SRAMs is unused and its clock tied off, and the spares' clocks are tied low
        # until a metal-only fix uses them.
        "unclocked register/latch pins": ["*.u_macro/clk1", "spare_*/CLK"],
    },
    "shift": {
        "input ports missing set_input_delay": ["clk_dsp", "clk_ring", "clk_sym", "rst_dsp_n", "rst_ring_n",
                                                "rst_sym_n"],
        "unclocked register/latch pins": ["*.u_macro/clk1", "spare_*/CLK"],
        # The reset synchronizers are bypassed in shift, so their first stages capture nothing.
        "unconstrained endpoints": ["*first_stage*/D"],
    },
    "model": {
        "input ports missing set_input_delay": ["rst_dsp_n", "rst_ring_n", "rst_sym_n", "scan_clk"],
        "output ports missing set_output_delay": ["scan_out[[]*[]]"],
        # The model turns the reset bound into a setup arc alone.
        "unconstrained endpoints": ["u_block/rst_dsp_n", "u_block/rst_ring_n", "u_block/rst_sym_n"],
    },
}


def view_files():
    files = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.func.sdc", f"{TOP}.shift.sdc",
             "constraints/clock_reference.tcl", f"{SRAM}.lef"]
    for lib in CORNERS.values():
        files += [f"{TOP}_{lib}.lib", f"{TOP}_{lib}.spef", f"{SRAM}_{lib}.lib"]
    return files + [f"{TOP}_hold.rst", f"{TOP}_spares.rst"]


def list_tables(text):
    """Rows of each list-table in a reStructuredText file, as lists of cell texts."""
    tables = []
    for block in re.split(r"^\.\. list-table::", text, flags=re.M)[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if line.startswith("   * -"):
                rows.append([line[6:].strip()])
            elif line.startswith("     -") and rows:
                rows[-1].append(line[6:].strip())
            elif line.strip() and not line.startswith("   :") and not line.startswith("      "):
                break
        tables.append(rows)
    return tables


def judge_tables(judge, views):
    """The hold table by path class and corner, and the spare table, as the checks wrote them."""
    hold_path, spare_path = views / f"{TOP}_hold.rst", views / f"{TOP}_spares.rst"
    if hold_path.is_file():
        tables = list_tables(hold_path.read_text())
        summary = tables[0] if tables else []
        classes = next((table for table in tables if table and table[0][0] == "path class"), None)
        ok = len(summary) == 2 and len(summary[1]) == 5
        judge.expect(ok, f"hold table: no summary row of buffers, area, share and limit in {hold_path.name}")
        judge.expect(classes is not None and classes[0][3:9] == [f"{mode} {corner}" for mode in ("func", "shift")
                                                                   for corner in ("ss", "tt", "ff")],
                     f"hold table: no table by path class with func and shift at ss, tt and ff in {hold_path.name}")
        if ok:
            count, share, limit = int(summary[1][0]), float(summary[1][3]), float(summary[1][4])
            judge.expect(share <= limit, f"hold table: {share}% of hold buffers, over the {limit}% limit")
            print(f"view hold     {hold_path.name}: {count:,} hold buffers, {share}% (at most {limit:g}%), "
                  f"{len(classes) - 1 if classes else 0} path classes")
    if spare_path.is_file():
        text = spare_path.read_text()
        head = re.search(r"^(\d+) clusters, (\d+) spare cells, (\d+) um2, ([\d.]+)% of the standard-cell area", text, re.M)
        tables = list_tables(text)
        judge.expect(head is not None and "Generated by scripts/checks/spare_check.py" in text.splitlines()[0],
                     f"spare table: no generator line or cluster figures in {spare_path.name}")
        judge.expect(bool(tables) and len(tables[0]) > 1, f"spare table: no cell table in {spare_path.name}")
        if head and tables:
            print(f"view spares   {spare_path.name}: {head.group(1)} clusters, {head.group(2)} cells, "
                  f"{head.group(4)}%, {len(tables[0]) - 1} kinds")


class Judge:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def expect(self, condition, text):
        if not condition:
            self.fail(text)
        return condition


def read_session(judge, out, part):
    """Rows of one session's table, after its log has been searched for errors and warnings."""
    log = out / f"{part}.log"
    table = out / f"{part}.tsv"
    if not judge.expect(log.exists(), f"{part}: no session log {log}"):
        return []
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("Error") or "[ERROR" in line:
            judge.fail(f"{part}: {line.strip()}")
            continue
        match = re.search(r"\[WARNING (\S+)\]\s*(.*)", line)
        if match:
            code, message = match.groups()
            pattern = ALLOWED_WARNINGS.get(code, False)
            if pattern is False or (pattern is not None and not pattern.search(message)):
                judge.fail(f"{part}: unexpected warning {code} {message}")
    judge.expect(f"handoff-views {part} done" in text, f"{part}: the session did not finish, see {log}")
    if not judge.expect(table.exists(), f"{part}: no table {table}"):
        return []
    rows = [line.split("\t") for line in table.read_text().splitlines()]
    judge.expect(rows and rows[-1] == ["done", part], f"{part}: the table ends early")
    return rows


def check_setup(judge, rows, scope):
    """check_setup warnings of one scope against the expected ones; gives the count of warnings."""
    seen = defaultdict(list)
    done = False
    for row in rows:
        if row[0] != "setup" or row[1] != scope:
            continue
        if row[2:] == ["done"]:
            done = True
        elif row[3] == "object":
            seen[row[2]].append(row[4])
    judge.expect(done, f"sdc {scope}: no check_setup result")
    expected = EXPECTED_SETUP[scope]
    for kind, objects in seen.items():
        patterns = expected.get(kind)
        if patterns is None:
            judge.fail(f"sdc {scope}: check_setup finds {len(objects)} {kind}, such as {objects[0]}")
            continue
        other = [name for name in objects if not any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if other:
            judge.fail(f"sdc {scope}: check_setup finds {kind} beyond the expected ones: {' '.join(other[:4])}")
    return sum(len(objects) for objects in seen.values())


def judge_design(judge, sessions, views):
    """Netlist, SDC, SPEF and flat timing, from one session a corner; gives the ports and port slacks."""
    rows = sessions["ss"]
    netlist = {row[1]: int(row[2]) for row in rows if row[0] == "netlist"}
    physical = {row[1]: int(row[2]) for row in rows if row[0] == "physical"}
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    for key in ("instances", "timed", "physical", "sram", "scan_flops", "nets"):
        if key not in netlist:
            judge.fail(f"netlist: no count of {key}")
            return {}, {}
    for corner, other in sessions.items():
        judge.expect([row for row in other if row[0] in ("netlist", "physical", "port")]
                     == [row for row in rows if row[0] in ("netlist", "physical", "port")],
                     f"netlist: the {corner} session saw another netlist than the ss session")
    judge.expect(netlist["sram"] == SRAM_COUNT, f"netlist: {netlist['sram']} SRAMs, not {SRAM_COUNT}")
    judge.expect(netlist["scan_flops"] > 0, "netlist: no scan flops")
    for master in physical:
        judge.expect(re.fullmatch(r"sky130_fd_sc_hd__(fill_\d+|tapvpwrvgnd_1)", master),
                     f"netlist: {physical[master]} instances of {master} have no timing view")
    print(f"view netlist  {TOP}.v: {netlist['instances']:,} instances, {netlist['timed']:,} with timing "
          f"({netlist['sram']} SRAMs, {netlist['scan_flops']:,} scan flops) and {netlist['physical']:,} fill and "
          f"tap cells, {netlist['nets']:,} nets, {len(ports)} ports")

    for mode in MODES:
        warnings = {}
        for corner, other in sessions.items():
            clocks = {row[1]: int(row[2]) for row in other if row[0] == "clocks"}
            judge.expect(clocks.get(mode) == CLOCKS[mode],
                         f"sdc {mode} {corner}: {clocks.get(mode, 'no')} clocks, not {CLOCKS[mode]}")
            warnings[corner] = check_setup(judge, other, mode)
        print(f"view sdc      {TOP}.{mode}.sdc: {CLOCKS[mode]} clock{'s' if CLOCKS[mode] > 1 else ''}, "
              f"{warnings['ss']} check_setup warnings at every corner, all expected")

    for corner, lib in CORNERS.items():
        other = sessions[corner]
        tally = {row[2]: int(row[3]) for row in other if row[0] == "spef" and row[1] == corner}
        if not judge.expect(set(tally) == {"tie", "unloaded", "loaded", "partial"},
                            f"spef {corner}: no annotation count"):
            continue
        missing = [row[3] for row in other if row[0] == "unannotated" and row[1] == corner]
        judge.expect(tally["loaded"] == 0 and tally["partial"] == 0,
                     f"spef {corner}: {tally['loaded']} loaded drivers without parasitics, {tally['partial']} "
                     f"with parasitics in part, such as {' '.join(missing[:3])}")
        path = views / f"{TOP}_{lib}.spef"
        nets = path.read_bytes().count(b"\n*D_NET ") if path.exists() else 0
        print(f"view spef     {path.name}: {nets:,} nets, {tally['loaded']} loaded drivers without parasitics "
              f"({tally['tie']} tie cells and {tally['unloaded']} unloaded outputs have none)")

    slack = {(row[1], row[2]): (row[3], row[4]) for other in sessions.values() for row in other if row[0] == "slack"}
    for mode in MODES:
        figures = []
        for corner in CORNERS:
            for kind, name in (("max", "setup"), ("min", "hold")):
                value, endpoint = slack.get((f"{corner}_{mode}", kind), ("none", ""))
                if value == "none":
                    judge.fail(f"timing {mode} {corner}: no {name} path")
                    continue
                judge.expect(float(value) >= 0, f"timing {mode} {corner}: {name} slack {value} ns at {endpoint}")
                figures.append(f"{corner} {name} {float(value):+.3f}")
        print(f"view timing   {mode}: {', '.join(figures)} ns")

    flat_ports = {(row[1], row[2], row[3]): float(row[4]) for other in sessions.values() for row in other
                  if row[0] == "ports" and row[4] != "none"}
    return ports, flat_ports


def judge_abstract(judge, rows, ports, flat_ports):
    lef = {row[1]: row[2:] for row in rows if row[0] == "lef"}
    pins = {row[1]: row[2:] for row in rows if row[0] == "pin"}
    obstructions = [row[1:] for row in rows if row[0] == "obstruction"]
    size = None
    if judge.expect("size" in lef, "lef: no macro size"):
        size = tuple(float(value) for value in lef["size"])
    judge.expect(lef.get("class") == ["BLOCK"], f"lef: class {lef.get('class')}, not BLOCK")
    for name, kind in POWER_PINS.items():
        judge.expect(name in pins and pins[name][0] == kind, f"lef: no {kind} pin {name}")
    signal = {name: fields for name, fields in pins.items() if fields[0] == "signal"}
    for name, fields in signal.items():
        judge.expect(int(fields[2]) > 0, f"lef: pin {name} has no shape")
    judge.expect(set(signal) == set(ports), "lef: pins differ from the netlist's ports: "
                 + " ".join(sorted(set(signal) ^ set(ports))[:4]))
    for name in set(signal) & set(ports):
        judge.expect(signal[name][1] == ports[name],
                     f"lef: pin {name} is {signal[name][1]}, the netlist's port {ports[name]}")
    pin_layers = sorted({layer for fields in signal.values() for layer in fields[3].split()})
    power_layers = sorted({layer for name in POWER_PINS if name in pins for layer in pins[name][3].split()})
    covered = [row[0] for row in obstructions if size and abs(float(row[3]) - size[0]) <= SIZE_TOLERANCE_UM
               and abs(float(row[4]) - size[1]) <= SIZE_TOLERANCE_UM and float(row[1]) == 0 and float(row[2]) == 0]
    if size:
        print(f"view lef      {TOP}.lef: {size[0]:.2f} x {size[1]:.2f} um, {len(signal)} signal pins on "
              f"{' and '.join(pin_layers)}, power on {' and '.join(power_layers)}, {len(obstructions)} obstructions "
              f"({len(covered)} over the whole block: {' '.join(covered)})")

    arcs = defaultdict(Counter)
    roles = defaultdict(Counter)
    lib_pins = defaultdict(dict)
    for row in rows:
        if row[0] == "arcs":
            arcs[row[1]][(row[2], row[3], row[4])] += int(row[5])
            roles[row[1]][row[4]] += int(row[5])
        elif row[0] == "lib_pin":
            lib_pins[row[1]][row[2]] = row[3]
    for corner, lib in CORNERS.items():
        if not judge.expect(arcs[corner], f"lib {corner}: no timing arcs"):
            continue
        judge.expect(lib_pins[corner] == ports,
                     f"lib {corner}: pins differ from the netlist's ports: "
                     + " ".join(sorted(set(lib_pins[corner]) ^ set(ports))[:4]))
        judge.expect(set(arcs[corner]) == set(arcs["ss"]), f"lib {corner}: other arcs than at ss")
        with_arcs = {name for key in arcs[corner] for name in key[:2]}
        bare = sorted(name for name in lib_pins[corner] if re.sub(r"\[\d+\]$", "[*]", name) not in with_arcs
                      and name not in with_arcs)
        print(f"view lib      {TOP}_{lib}.lib: {sum(roles[corner].values())} arcs ("
              + ", ".join(f"{count} {ROLES.get(role, role)}" for role, count in sorted(roles[corner].items()))
              + f"), none on {' '.join(bare)}")

    model = {(row[1], row[2], row[3]): float(row[4]) for row in rows if row[0] == "ports" and row[4] != "none"}
    worst = 0.0
    for key, flat in flat_ports.items():
        if not judge.expect(key in model, f"model {' '.join(key)}: no path"):
            continue
        worst = max(worst, abs(model[key] - flat))
        judge.expect(abs(model[key] - flat) <= MODEL_TOLERANCE_NS,
                     f"model {' '.join(key)}: slack {model[key]:.3f} ns against {flat:.3f} ns on the netlist")
    judge.expect(flat_ports, "model: no port slacks of the netlist to compare")
    setup_warnings = check_setup(judge, rows, "model")
    if model:
        figures = [f"{corner} hold in {model.get((corner, 'min', 'inputs'), 0):+.3f} "
                   f"out {model.get((corner, 'min', 'outputs'), 0):+.3f}" for corner in CORNERS]
        print(f"view model    func port slacks of the block as one cell: {', '.join(figures)} ns, at most "
              f"{worst:.3f} ns from the netlist's, {setup_warnings} check_setup warnings, all expected")
    return size


def judge_gds(judge, path, size):
    try:
        import klayout.db as kdb
    except ImportError:
        judge.fail("gds: no klayout module in this Python")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        judge.fail(f"gds: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if not judge.expect(tops == [TOP], f"gds: top cells {' '.join(tops)}, not {TOP}"):
        return
    top = layout.top_cell()
    box = top.dbbox()
    if size:
        judge.expect(abs(box.left) <= SIZE_TOLERANCE_UM and abs(box.bottom) <= SIZE_TOLERANCE_UM
                     and abs(box.right - size[0]) <= SIZE_TOLERANCE_UM
                     and abs(box.top - size[1]) <= SIZE_TOLERANCE_UM,
                     f"gds: bounding box {box} against the LEF's size {size[0]} x {size[1]} um")
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
    judge.expect(not empty, f"gds: {len(empty)} empty cells, such as {' '.join(empty[:3])}")
    placed = Counter()
    for inst in top.each_inst():
        placed[inst.cell.name] += inst.size() if inst.is_regular_array() else 1
    judge.expect(placed.get(SRAM, 0) == SRAM_COUNT, f"gds: {placed.get(SRAM, 0)} SRAMs, not {SRAM_COUNT}")
    cells = {name: count for name, count in placed.items() if name.startswith(CELL_PREFIX)}
    judge.expect(cells, "gds: no standard cells")
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"view gds      {path.name}: top {TOP}, box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um, "
          f"{len(layers)} layer/datatype pairs, {placed.get(SRAM, 0)} SRAMs, {sum(cells.values()):,} standard cells "
          f"of {len(cells)} kinds, {len(empty)} empty cells")
    return sum(cells.values()) + placed.get(SRAM, 0)


def judge_outline(judge, lef_path, table_path):
    """The LEF's size and signal pin shapes against the outline table that the floorplan keeps."""
    die, pins = None, {}
    for line in table_path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields and fields[0] == "pin":
            pins[fields[1]] = (fields[2], tuple(float(value) for value in fields[3:7]))
    text = lef_path.read_text()
    block = re.search(r"MACRO %s\b(.*?)END %s\b" % (TOP, TOP), text, re.S)
    if not judge.expect(block and die and pins, f"lef: no {TOP} macro, or no die and pins in {table_path}"):
        return
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(1))
    judge.expect(size and abs(float(size.group(1)) - (die[2] - die[0])) < 0.0005
                 and abs(float(size.group(2)) - (die[3] - die[1])) < 0.0005,
                 f"lef: size {size.groups() if size else None}, the outline table's die {die[2] - die[0]:.3f} x "
                 f"{die[3] - die[1]:.3f} um")
    moved = []
    for name, (layer, rect) in sorted(pins.items()):
        pin = re.search(r"PIN %s\s(.*?)END %s\s" % (re.escape(name), re.escape(name)), block.group(1), re.S)
        shapes = re.findall(r"LAYER (\w+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(1)) if pin else []
        if len(shapes) != 1 or shapes[0][0] != layer or any(abs(float(a) - b) >= 0.0005 for a, b in zip(shapes[0][1:], rect)):
            moved.append(name)
    judge.expect(not moved, f"lef: {len(moved)} signal pins differ from the outline table: {' '.join(moved[:6])}")
    print(f"view outline  {lef_path.name}: {len(pins) - len(moved)} of {len(pins)} signal pins at the outline table's shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--out", type=Path, required=True, help="folder of the sessions' logs and tables")
    parser.add_argument("--outline", type=Path, help="outline table whose die and pins the LEF must keep")
    args = parser.parse_args()
    judge = Judge()

    for name in view_files():
        judge.expect((args.views / name).is_file(), f"views: {name} is missing")

    sessions = {part: read_session(judge, args.out, part) for part in PARTS}
    design = {corner: sessions[part] for corner, part in DESIGN_PARTS.items()}
    ports, flat_ports = judge_design(judge, design, args.views) if all(design.values()) else ({}, {})
    size = judge_abstract(judge, sessions["abstract"], ports, flat_ports) if sessions["abstract"] else None
    if args.outline and (args.views / f"{TOP}.lef").is_file():
        judge_outline(judge, args.views / f"{TOP}.lef", args.outline)
    instances = judge_gds(judge, args.views / f"{TOP}.gds", size) if (args.views / f"{TOP}.gds").exists() else None
    judge_tables(judge, args.views)
    netlist_instances = next((int(row[2]) for row in design["ss"] if row[:2] == ["netlist", "instances"]), None)
    if instances is not None and netlist_instances is not None:
        judge.expect(instances == netlist_instances,
                     f"gds: {instances:,} cells placed in the top, the netlist has {netlist_instances:,}")

    if judge.failures:
        print(f"handoff-check FAIL: {len(judge.failures)} problems in {args.views}")
        return 1
    print(f"handoff-check PASS: {len(view_files())} views in {args.views} read without error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
