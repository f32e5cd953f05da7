#!/usr/bin/env python3
# GDS of the final layout

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, the technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="", help="regular expression of the macros that have no GDS and stay empty")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Reader options from the platform's technology, with the layer map of
    # its LEF and DEF reader
    # The technology names its LEF files relative to the folder of a DEF,
    # so every LEF is given here with its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    # Every cell of the DEF stays an empty placeholder, filled from the GDS
    lefdef.macro_resolution_mode = 2

    # Routed design
    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"the DEF gives {len(tops)} top cells")
    top = tops[0]
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    print(f"top cell {top.name}: {len(placed)} kinds of cells placed")

    # Cell layouts from the GDS files, merged into the placeholders
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path, gds_options)

    # Cells that no GDS filled
    # Only the macros named as empty may stay so; they are black boxes.
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            missing.append(name)
    allowed = [name for name in missing if args.empty and re.fullmatch(args.empty, name)]
    for name in allowed:
        print(f"empty cell, no GDS: {name}")
    unfilled = sorted(set(missing) - set(allowed))
    if unfilled:
        sys.exit(f"cells with no GDS: {', '.join(unfilled)}")

    # Library cells that the design does not use
    removed = 0
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
            removed += 1
    print(f"removed {removed} unused library cells")

    # Stream out
    layout.write(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
