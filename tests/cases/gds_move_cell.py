#!/usr/bin/env python3
"""Test input of make mask-table-bad: writes the bad layout, a copy of a GDS with one standard cell of the top
moved by one placement site in x."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# The DEF reader keeps each component's name as this GDS property of its cell reference.
NAME_PROPERTY = 1
CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL_ONLY = ("tapvpwrvgnd", "fill", "decap")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--top", default="murter_rft")
parser.add_argument("--instance", default="spare_crossing_nand_0")
parser.add_argument("--step", type=float, default=0.46, help="um, one site of the unit tile")
args = parser.parse_args()

if not args.gds.is_file():
    sys.exit(f"gds_move_cell: no file {args.gds}")
layout = db.Layout()
layout.read(str(args.gds))
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_move_cell: no top cell {args.top} in {args.gds}")

# The named instance, or in a GDS without instance names the logic cell nearest the lower left corner
# (lowest row first, then leftmost), so that the choice never depends on the order of the file.
named = [inst for inst in top.each_inst() if inst.has_prop_id() and inst.property(NAME_PROPERTY) is not None]
if named:
    chosen = [inst for inst in named if inst.property(NAME_PROPERTY) == args.instance]
    if len(chosen) != 1:
        sys.exit(f"gds_move_cell: {len(chosen)} cell references named {args.instance} in {args.gds}")
    target = chosen[0]
    label = args.instance
else:
    cells = [inst for inst in top.each_inst() if inst.cell.name.startswith(CELL_PREFIX)
             and not any(word in inst.cell.name for word in PHYSICAL_ONLY) and not inst.is_regular_array()]
    if not cells:
        sys.exit(f"gds_move_cell: no standard cell in {args.top} of {args.gds}")
    target = min(cells, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    label = "the lowest, leftmost logic cell"

step = round(args.step / layout.dbu)
before = target.dcplx_trans
target.transform(db.Trans(step, 0))
after = target.dcplx_trans
if round((after.disp.x - before.disp.x) / layout.dbu) != step or after.disp.y != before.disp.y:
    sys.exit(f"gds_move_cell: {label} did not move by {args.step} um")

# The library name tells which script wrote the copy.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_libname = "tests/cases/gds_move_cell.py"
args.out.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(args.out), save)
print(f"gds_move_cell: moved {label} ({target.cell.name}) from ({before.disp.x:.3f}, {before.disp.y:.3f}) "
      f"to ({after.disp.x:.3f}, {after.disp.y:.3f}) um, wrote {args.out}")
