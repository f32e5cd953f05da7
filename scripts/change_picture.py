#!/usr/bin/env python3
# Picture of a metal-only change: used spares and new wires

import argparse
import csv
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wires import net_wires  # noqa: E402
from spare_picture import read_sizes  # noqa: E402

DEFAULT_LEFS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")
WIRE_COLOURS = {"M1": 0x909090, "M2": 0x30c0ff, "M3": 0x40ff40, "M4": 0xff40ff}
WIRE_WIDTH = 40


def main():
    parser = argparse.ArgumentParser(description="Draw the used spares and the changed wires of a metal-only change")
    parser.add_argument("def_file", help="the changed layout's DEF")
    parser.add_argument("--used", required=True, help="spare assignment (CSV with an instance column)")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = read_sizes(sorted(glob.glob(DEFAULT_LEFS)))
    with open(args.used, newline="") as handle:
        used = {row["instance"] for row in csv.DictReader(handle)}
    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    with open(args.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    window = [round(float(value) * scale) for value in args.window.split(",")]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("change")
    kinds = ["cell", "spare", "used"] + list(WIRE_COLOURS)
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    counts = dict.fromkeys(kinds, 0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        width, height = (round(value * scale) for value in sizes[master])
        if x + width < window[0] or x > window[2] or y + height < window[1] or y > window[3]:
            continue
        kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        counts[kind] += 1

    _, wires = net_wires(args.def_file, changed)
    for name, layer, points in wires:
        if layer not in WIRE_COLOURS:
            continue
        for start, end in zip(points, points[1:]):
            box = db.Box(min(start[0], end[0]) - WIRE_WIDTH, min(start[1], end[1]) - WIRE_WIDTH, max(start[0], end[0]) + WIRE_WIDTH, max(start[1], end[1]) + WIRE_WIDTH)
            top.shapes(layers[layer]).insert(box)
            counts[layer] += 1
    print("change picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"cell": 0x3a4a5a, "spare": 0x803030, "used": 0xffd000, **WIRE_COLOURS}
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_box(db.DBox(window[0] / scale, window[1] / scale, window[2] / scale, window[3] / scale))
    height = int(args.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(args.output, args.width, height)
    print(f"change picture: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
