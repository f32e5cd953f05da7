#!/usr/bin/env python3
# Picture of the spare clusters over the placement

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

DEFAULT_LEFS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")


def read_sizes(paths):
    """Width and height in um of each LEF macro."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a DEF with the spare cells marked")
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="wasp_sse", help="name of the picture's cell")
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    sizes = read_sizes(sorted(glob.glob(DEFAULT_LEFS)))
    with open(args.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell(args.top)
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("outline", "macro", "cell", "spare"), 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))
    counts = {"macro": 0, "cell": 0, "spare": 0}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        width, height = (round(value * scale) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "spare" if name.startswith("spare_") else "macro" if master.startswith("fakeram") else "cell"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        counts[kind] += 1
    print(f"spare picture: {counts['cell']} cells, {counts['spare']} spare cells, {counts['macro']} macros")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"outline": 0xffffff, "macro": 0x806060, "cell": 0x5a7a9a, "spare": 0xff3030}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer + 1}/0@{index + 1}"
        properties.source_layer_index = layer
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"spare picture: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
