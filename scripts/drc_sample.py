#!/usr/bin/env python3
# Changed wires that lie in the windows of sign-off's DRC sample

import argparse
import glob
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wires import net_wires  # noqa: E402

# GDS layers of the flow's deck
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40}
WIDTH_UM = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024}


def wire_pieces(def_path, names):
    """Straight pieces of the named nets' wiring: net, layer and box in um."""
    scale, wires = net_wires(def_path, names)
    pieces = []
    for name, layer, points in wires:
        if layer not in GDS_LAYERS or len(points) < 2:
            continue
        half = WIDTH_UM[layer] / 2
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) / scale - half, min(start[1], end[1]) / scale - half, max(start[0], end[0]) / scale + half, max(start[1], end[1]) / scale + half)
            pieces.append((name, layer, box))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Tell which changed wires lie in the windows that sign-off's DRC checked")
    parser.add_argument("def_file", help="the changed layout's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--windows", required=True, help="sign-off's drc folder, with a GDS for each window")
    parser.add_argument("--output", help="write the table here too")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    pieces = wire_pieces(args.def_file, names)
    paths = sorted(glob.glob(os.path.join(args.windows, "window*.gds")))
    if not paths:
        print(f"FAIL: no window GDS in {args.windows}")
        return 1
    if not pieces:
        print("FAIL: no wire of the named nets in the DEF")
        return 1

    # A window's GDS holds every shape that reaches into the window, so a
    # changed piece was checked if the window's metal covers it
    checked = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        regions = {}
        for layer, number in GDS_LAYERS.items():
            index = layout.find_layer(number, 0)
            regions[layer] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        for number, (name, layer, box) in enumerate(pieces):
            if number in checked:
                continue
            shape = db.Region(db.DBox(*box).to_itype(layout.dbu))
            if (shape - regions[layer]).is_empty():
                checked.add(number)

    lines = [f"drc sample: {len(paths)} windows, {len(pieces)} wire pieces of {len(names)} changed nets"]
    for name in sorted({piece[0] for piece in pieces}):
        own = [number for number, piece in enumerate(pieces) if piece[0] == name]
        length = sum(pieces[number][2][2] - pieces[number][2][0] + pieces[number][2][3] - pieces[number][2][1] for number in own)
        inside = sum(pieces[number][2][2] - pieces[number][2][0] + pieces[number][2][3] - pieces[number][2][1] for number in own if number in checked)
        lines.append(f"net {name}: {len(own)} pieces, {length:.1f} um, {sum(1 for number in own if number in checked)} pieces ({inside:.1f} um) in the sample")
    total = sum(1 for number in range(len(pieces)) if number in checked)
    lines.append(f"drc sample: {total} of {len(pieces)} changed wire pieces lie in windows that sign-off's DRC checked")
    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
