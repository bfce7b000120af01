#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) must also stand as drawn metal (datatype 20)
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's KLayout layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Cell layouts, looked up by the LEF macros' FOREIGN names
    libraries = []
    for path in options.gds:
        library = db.Layout()
        library.read(os.path.abspath(path))
        libraries.append(library)

    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.map_file = options.map
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in options.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    # Never draw a macro from its LEF: every cell must come from a GDS.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        print("FAIL no top cell %s in %s" % (options.top, options.def_file))
        return 1

    # Every placed cell needs a layout of its own
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).bbox().empty())
    if empty:
        print("FAIL cells without a layout: %s" % ", ".join(empty[:20]))
        return 1

    # Top-level pin shapes also as drawn metal, so that DRC and extraction see them
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        region = db.Region(top.shapes(pin))
        missing = region - db.Region(top.shapes(drawing))
        if not missing.is_empty():
            top.shapes(drawing).insert(missing)
            copied += missing.count()

    layout.write(options.out)
    print("wrote %s: top %s, %d cells, %d pin shapes copied to drawn metal" % (
        options.out, options.top, len(list(top.called_cells())), copied))
    return 0


if __name__ == "__main__":
    sys.exit(main())
