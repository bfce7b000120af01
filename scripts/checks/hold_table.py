#!/usr/bin/env python3
"""Hold-buffer share and worst hold slack by path class, as a reStructuredText table."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
HOLD_AREA_MAX_PERCENT = 8.0
CLASSES = (
    ("crossing_sym_dsp", "crossing clk_sym to clk_dsp", ("func",)),
    ("crossing_dsp_sym", "crossing clk_dsp to clk_sym", ("func",)),
    ("macro_pin", "SRAM input pins", MODES),
    ("scan", "scan inputs (SCD)", ("shift",)),
    ("port_in", "from input ports", MODES),
    ("port_out", "to output ports", MODES),
    ("all", "all paths", MODES),
)


class TableError(Exception):
    pass


def read_measurement(path, mode, corner):
    if not path.exists():
        raise TableError(f"{path} is missing")
    data = {"header": {}, "slack": {}, "masters": {}}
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
        elif kind == "slack" and len(fields) == 4:
            value = None if fields[2] == "none" else float(fields[2])
            data["slack"][fields[1]] = (value, fields[3])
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
    for name, title, modes in CLASSES:
        if mode in modes and name not in data["slack"]:
            raise TableError(f"{path} has no slack of class {name}")
    if data["cell_area"] <= 0:
        raise TableError(f"{path}: no standard-cell area")
    return data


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

    try:
        runs = {(mode, corner): read_measurement(args.folder / f"{mode}_{corner}.tsv", mode, corner)
                for mode in MODES for corner in CORNERS}
    except (TableError, ValueError) as error:
        print(f"hold-table FAIL: {error}")
        return 1

    first = runs[("func", "ss")]
    for key, data in runs.items():
        if (data["hold_count"], data["hold_area"], data["cell_area"]) != \
                (first["hold_count"], first["hold_area"], first["cell_area"]):
            print(f"hold-table FAIL: cell counts differ between sessions ({key[0]} {key[1]})")
            return 1

    share = 100.0 * first["hold_area"] / first["cell_area"]
    buffer_rows = [[first["hold_count"], f"{first['hold_area']:.0f}", f"{first['cell_area']:.0f}", f"{share:.2f}",
                    f"{HOLD_AREA_MAX_PERCENT:.0f}"]]
    master_rows = [[name, count] for name, count in sorted(first["masters"].items(), key=lambda item: -item[1])]

    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    slack_rows = []
    negative = []
    for name, title, modes in CLASSES:
        row = [title]
        for mode, corner in columns:
            if mode not in modes:
                row.append("n/a")
                continue
            value, endpoint = runs[(mode, corner)]["slack"][name]
            if value is None:
                row.append("unconstrained")
                continue
            row.append(f"{value:.3f}")
            if value < 0:
                negative.append(f"{title}, {mode} {corner}: {value:.3f} ns at {endpoint}")
        slack_rows.append(row)

    text = "\n\n".join([
        rst_table(["hold buffers", "area (um2)", "standard-cell area (um2)", "share (%)", "limit (%)"], buffer_rows),
        rst_table(["hold buffer cell", "count"], master_rows) if master_rows else "No hold buffers.",
        rst_table(["path class"] + [f"{mode} {corner}" for mode, corner in columns], slack_rows),
    ]) + "\n"
    args.rst.write_text(text)

    print(f"stage {first['header']['stage']}, parasitics from {first['header']['parasitics']}, "
          "worst hold slack in ns with the derates of each mode's SDC")
    print(text)
    for line in negative:
        print(f"note: negative hold slack, {line}")
    ok = share <= HOLD_AREA_MAX_PERCENT
    print(f"hold-table {'PASS' if ok else 'FAIL'}: {first['hold_count']} hold buffers, {first['hold_area']:.0f} um2, "
          f"{share:.2f}% of standard-cell area (at most {HOLD_AREA_MAX_PERCENT:.0f}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
