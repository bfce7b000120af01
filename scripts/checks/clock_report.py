#!/usr/bin/env python3
"""Insertion delay, skew and crossing offset of the clock trees, judged against the targets."""

import argparse
import statistics
import sys
from pathlib import Path

MODES = {"func": ("clk_sym", "clk_dsp", "clk_ring"), "shift": ("scan_clk",)}
CORNERS = ("ss", "tt", "ff")
INSERTION_CLOCKS = ("clk_sym", "clk_dsp")
INSERTION_MIN_NS = 3.0
INSERTION_MAX_NS = 3.5
SKEW_MAX_NS = 0.6
OFFSET_MAX_NS = 0.1
JUDGED_CORNER = "ss"
SCAN_DATA_PINS = ("SCD",)
CROSSING_GROUPS = (("handoff", "u_handoff_"), ("reset-state synchronizer", "u_sync_"))


class ReportError(Exception):
    pass


def read_measurement(path, mode, corner):
    if not path.exists():
        raise ReportError(f"{path} is missing")
    data = {"sinks": {}, "unclocked": [], "pairs": [], "scan_pairs": 0, "unpaired": [], "header": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("stage", "mode", "corner", "parasitics") and len(fields) == 2:
            data["header"][kind] = fields[1]
        elif kind == "sink" and len(fields) == 5:
            clock, sink_kind, arrival, pin = fields[1:]
            if arrival == "none":
                if sink_kind != "macro":
                    raise ReportError(f"{path}:{number}: register {pin} has no clock arrival")
                data["unclocked"].append(pin)
                continue
            data["sinks"].setdefault(clock, []).append((float(arrival), sink_kind, pin))
        elif kind == "pair" and len(fields) == 8:
            launch, capture = fields[3:5]
            if "none" in (launch, capture):
                raise ReportError(f"{path}:{number}: crossing pair without a clock arrival")
            # Chain links between the trees end on scan inputs and shift only under scan_clk.
            if fields[7] in SCAN_DATA_PINS:
                data["scan_pairs"] += 1
                continue
            data["pairs"].append((fields[1], fields[2], float(launch), float(capture), fields[5], fields[6]))
        elif kind == "unpaired" and len(fields) == 5:
            data["unpaired"].append(fields[1:])
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise ReportError(f"{path}:{number}: line not understood: {line[:100]}")
    if not ended:
        raise ReportError(f"{path} ends early")
    if data["header"].get("mode") != mode or data["header"].get("corner") != corner:
        raise ReportError(f"{path} holds {data['header'].get('mode')} at {data['header'].get('corner')}")
    for clock in MODES[mode]:
        if not data["sinks"].get(clock):
            raise ReportError(f"{path}: no register clocked by {clock}")
    if mode == "func" and not data["pairs"]:
        raise ReportError(f"{path}: no clk_sym/clk_dsp crossing pair")
    return data


def tree_figures(sinks):
    arrivals = [arrival for arrival, kind, pin in sinks]
    flops = [arrival for arrival, kind, pin in sinks if kind == "flop"]
    macros = [arrival for arrival, kind, pin in sinks if kind == "macro"]
    return {
        "registers": len(flops),
        "macros": len(macros),
        "min": min(arrivals),
        "mean": statistics.mean(flops) if flops else statistics.mean(arrivals),
        "max": max(arrivals),
        "skew": max(arrivals) - min(arrivals),
        "latest": max(sinks)[2],
        "earliest": min(sinks)[2],
    }


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--rst", type=Path, required=True)
    args = parser.parse_args()

    results = []
    rows = []
    offset_rows = []
    stages = set()
    parasitics = set()
    try:
        for mode, clocks in MODES.items():
            for corner in CORNERS:
                data = read_measurement(args.folder / f"{mode}_{corner}.tsv", mode, corner)
                stages.add(data["header"]["stage"])
                parasitics.add(data["header"]["parasitics"])
                for clock in clocks:
                    figures = tree_figures(data["sinks"][clock])
                    rows.append([mode, corner, clock, figures["registers"], figures["macros"],
                                 f"{figures['min']:.3f}", f"{figures['mean']:.3f}", f"{figures['max']:.3f}",
                                 f"{figures['skew']:.3f}"])
                    ok = figures["skew"] <= SKEW_MAX_NS
                    results.append((ok, f"skew {clock} {mode} {corner}: {figures['skew']:.3f} ns "
                                        f"(at most {SKEW_MAX_NS}), earliest {figures['earliest']}, "
                                        f"latest {figures['latest']}"))
                    if mode == "func" and corner == JUDGED_CORNER and clock in INSERTION_CLOCKS:
                        ok = figures["min"] >= INSERTION_MIN_NS and figures["max"] <= INSERTION_MAX_NS
                        results.append((ok, f"insertion {clock} {mode} {corner}: {figures['min']:.3f} to "
                                            f"{figures['max']:.3f} ns, mean {figures['mean']:.3f} "
                                            f"({INSERTION_MIN_NS} to {INSERTION_MAX_NS})"))
                if data["unclocked"]:
                    print(f"note: {mode} {corner}: {len(data['unclocked'])} macro clock pins have no clock "
                          f"arrival (tied off), for example {data['unclocked'][0]}")
                for start, end in data["unpaired"][:5]:
                    print(f"note: {mode} {corner}: crossing path without a register at both ends: "
                          f"{start} to {end}")
                if mode == "func":
                    groups = {}
                    for pair in data["pairs"]:
                        group = next((name for name, mark in CROSSING_GROUPS if mark in pair[5]), "other")
                        offset = pair[3] - pair[2]
                        count, worst_offset = groups.get(group, (0, 0.0))
                        groups[group] = (count + 1, offset if abs(offset) > abs(worst_offset) else worst_offset)
                        if group == "other":
                            print(f"note: {corner}: crossing pair outside the handoffs and synchronizers: "
                                  f"{pair[4]} to {pair[5]}")
                    print(f"{mode} {corner}: crossing pairs " + ", ".join(
                          f"{count} {name} (worst {worst_offset:+.3f} ns)"
                          for name, (count, worst_offset) in sorted(groups.items()))
                          + f", and {data['scan_pairs']} scan links left out")
                    offsets = [(capture - launch, launch_pin, capture_pin)
                               for source, target, launch, capture, launch_pin, capture_pin in data["pairs"]]
                    worst = max(offsets, key=lambda item: abs(item[0]))
                    sym = [launch if source == "clk_sym" else capture
                           for source, target, launch, capture, *pins in data["pairs"]]
                    dsp = [capture if source == "clk_sym" else launch
                           for source, target, launch, capture, *pins in data["pairs"]]
                    offset_rows.append([corner, len(offsets), f"{statistics.mean(sym):.3f}",
                                        f"{statistics.mean(dsp):.3f}", f"{worst[0]:+.3f}"])
                    if corner == JUDGED_CORNER:
                        ok = abs(worst[0]) <= OFFSET_MAX_NS
                        results.append((ok, f"crossing offset {corner}: {worst[0]:+.3f} ns over "
                                            f"{len(offsets)} pairs (at most {OFFSET_MAX_NS}), "
                                            f"{worst[1]} to {worst[2]}"))
    except (ReportError, ValueError) as error:
        print(f"clock-report FAIL: {error}")
        return 1

    text = "\n\n".join([
        rst_table(["mode", "corner", "clock", "registers", "SRAM pins", "min (ns)", "mean (ns)", "max (ns)",
                   "skew (ns)"], rows),
        rst_table(["corner", "crossing pairs", "clk_sym mean (ns)", "clk_dsp mean (ns)",
                   "worst capture minus launch (ns)"], offset_rows),
    ]) + "\n"
    args.rst.write_text(text)
    print(f"stage {', '.join(sorted(stages))}, parasitics from {', '.join(sorted(parasitics))}, "
          "arrivals without derates")
    print(text)
    for ok, line in results:
        print(("PASS " if ok else "FAIL ") + line)
    failed = sum(1 for ok, line in results if not ok)
    print(f"clock-report {'FAIL' if failed else 'PASS'}: {len(results) - failed} of {len(results)} targets met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
