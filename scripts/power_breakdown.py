#!/usr/bin/env python3
"""Breakdown of a power report by clock tree, unit and kind of cell.

Reads the files that flow/power_breakdown.tcl writes (every cell's power at tt as JSON, and each
cell's class and clock domain) and the report's log, and prints a table in which every row is
dynamic power (internal and switching) of one part, except the two leakage rows, so that the rows
add up to the block's total. The total must equal the report's own total within 0.1%, and every pin
pin of a cell must have had activity from the run, or the script fails.

A register counts as stopped when its dynamic power is below 1 nW, which is what a register whose
clock has no edge in the stretch and whose data does not move draws.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_capture", "capture"),
    ("u_rate_buffer", "rate buffer"),
    ("u_window_writer", "window writer"),
    ("u_tap_store", "tap store"),
    ("u_engine", "engine"),
    ("u_writeback", "writeback"),
    ("u_ring", "ring"),
    ("u_handoff_", "handoff"),
    ("u_sync_", "reset and handshake synchronizers"),
    ("u_reset_sync_", "reset and handshake synchronizers"),
    ("u_err_sram", "SRAM wrappers"),
    ("u_tx_sram", "SRAM wrappers"),
    ("u_tap_sram", "SRAM wrappers"),
    ("scan_lockup_", "scan lockup latches"),
    ("clear", "top level"),
    ("sym_burst_on", "burst enables"),
    ("sym_tail", "burst enables"),
    ("dsp_burst_on", "burst enables"),
    ("dsp_tail", "burst enables"),
    ("dsp_hold", "burst enables"),
]
UNIT_ORDER = ["capture", "rate buffer", "window writer", "tap store", "engine", "writeback", "ring",
              "handoff", "reset and handshake synchronizers", "SRAM wrappers", "burst enables", "scan lockup latches",
              "top level", "other"]
DOMAINS = ["clk_sym", "clk_dsp", "clk_ring", "scan_clk"]
STOPPED_W = 1e-9


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def read_report_total(log):
    """The report's total, its count of pins without activity, and the names it lists."""
    total = None
    unannotated = None
    names = []
    listing = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if listing and line.startswith(" ") and len(fields) == 1:
                names.append(fields[0])
                continue
            listing = line.strip() == "Unannotated pins:"
            if len(fields) == 6 and fields[0] == "Total":
                total = float(fields[4])
            if len(fields) == 2 and fields[0] == "unannotated":
                unannotated = int(fields[1])
    return total, unannotated, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--title", default="idle stretch")
    parser.add_argument("--summary", help="write the figures as JSON here")
    parser.add_argument("--baseline-mw", type=float, help="judge the total against this baseline")
    parser.add_argument("--max-percent", type=float, default=25.0, help="largest share of the baseline")
    args = parser.parse_args()

    report_total, unannotated, names = read_report_total(args.log)
    if report_total is None or unannotated is None:
        sys.exit(f"power-breakdown FAIL: no Total or unannotated line in {args.log}")
    if len(names) != unannotated:
        sys.exit(f"power-breakdown FAIL: {unannotated} pins without activity, {len(names)} listed")
    # The timer keeps the clock ports' activity to their clocks and takes none for output ports. No
    # power is drawn at a port itself, and the pins on the ports' nets have their activity, so block
    # ports may stay without activity of their own; a cell pin may not.
    cell_pins = [name for name in names if "/" in name]
    if cell_pins:
        sys.exit(f"power-breakdown FAIL: {len(cell_pins)} cell pins without activity, such as {cell_pins[0]}")

    cells = {}
    with open(args.cells) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"power-breakdown FAIL: line {number} of {args.cells} unparsed: {line.strip()}")
            cells[fields[0]] = (fields[1], fields[2], fields[3])

    with open(args.power) as handle:
        entries = json.load(handle)

    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    registers = defaultdict(int)
    stopped = defaultdict(int)
    gates = defaultdict(int)
    total = 0.0
    for entry in entries:
        name = entry["name"]
        # The timer writes escaped names; the database does not escape.
        key = name if name in cells else name.replace("\\", "")
        if key not in cells:
            sys.exit(f"power-breakdown FAIL: {name} has power but no class")
        master, kind, domain = cells[key]
        dyn = entry["internal"] + entry["switching"]
        leak = entry["leakage"]
        total += entry["total"]
        if kind == "sram":
            leakage["SRAM leakage"] += leak
            dynamic["SRAM access"] += dyn
            continue
        leakage["other leakage"] += leak
        if kind in ("clock_root", "clock_gate", "clock_gated"):
            part = {"clock_root": "above its gates", "clock_gate": "clock gates",
                    "clock_gated": "below its gates"}[kind]
            dynamic[f"{domain} tree, {part}"] += dyn
            if kind == "clock_gate":
                gates[domain] += 1
        elif kind == "register":
            unit = unit_of(key)
            dynamic[f"registers, {unit}"] += dyn
            registers[unit] += 1
            if dyn < STOPPED_W:
                stopped[unit] += 1
        elif kind in ("logic", "physical"):
            dynamic["logic"] += dyn
        else:
            sys.exit(f"power-breakdown FAIL: unknown class {kind} of {key}")

    if abs(total - report_total) > 1e-3 * report_total:
        sys.exit(f"power-breakdown FAIL: cells add up to {total * 1e3:.4f} mW, the report says "
                 f"{report_total * 1e3:.4f} mW")

    rows = []
    for domain in DOMAINS:
        for part in ("above its gates", "clock gates", "below its gates"):
            label = f"{domain} tree, {part}"
            note = f"{gates[domain]} gates" if part == "clock gates" else ""
            rows.append((label, dynamic.pop(label, 0.0), note))
    for unit in UNIT_ORDER:
        label = f"registers, {unit}"
        if unit in registers:
            rows.append((label, dynamic.pop(label, 0.0),
                         f"{registers[unit]} registers, {stopped[unit]} stopped"))
    rows.append(("logic", dynamic.pop("logic", 0.0), "combinational cells, dynamic"))
    rows.append(("SRAM access", dynamic.pop("SRAM access", 0.0), "dynamic power of the seven macros"))
    rows.append(("SRAM leakage", leakage["SRAM leakage"], "seven macros"))
    rows.append(("other leakage", leakage["other leakage"], "every standard cell"))
    if dynamic:
        sys.exit(f"power-breakdown FAIL: parts left out of the table: {sorted(dynamic)}")

    width = max(len(row[0]) for row in rows)
    print(f"power-breakdown {args.title}: {total * 1e3:.3f} mW at tt "
          f"({len(names)} block ports without activity of their own, every cell pin annotated)")
    for label, watts, note in rows:
        print(f"  {label:<{width}}  {watts * 1e3:9.4f} mW  {note}")
    all_registers = sum(registers.values())
    all_stopped = sum(stopped.values())
    print(f"  registers stopped: {all_stopped} of {all_registers}")

    verdict = 0
    if args.baseline_mw is not None:
        percent = 100.0 * total * 1e3 / args.baseline_mw
        passed = percent <= args.max_percent
        print(f"power target: {total * 1e3:.3f} mW is {percent:.1f}% of the baseline's {args.baseline_mw:.3f} mW "
              f"(at most {args.max_percent:g}%): {'PASS' if passed else 'FAIL'}")
        verdict = 0 if passed else 1

    if args.summary:
        summary = {
            "title": args.title,
            "total_mw": total * 1e3,
            "rows": [{"part": label, "mw": watts * 1e3, "note": note} for label, watts, note in rows],
            "registers": all_registers,
            "registers_stopped": all_stopped,
            "gates": dict(gates),
        }
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
