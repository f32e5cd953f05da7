#!/usr/bin/env python3
# Reserved bands of the LEF abstract

import argparse
import re
import sys

import klayout.db as db

# Layers that the abstract keeps: the metal and cut layers
KEPT_LAYERS = re.compile(r"^(M\d|V\d|Pad)$")


def read_blockages(def_path, layer):
    """Routing blockages of one layer in a DEF, as boxes in DEF units, and the units."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    boxes = []
    if section:
        for match in re.finditer(r"- LAYER (\S+)(.*?);", section.group(1), re.S):
            if match.group(1) != layer:
                continue
            for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
                x0, y0, x1, y1 = (int(value) for value in box.groups())
                boxes.append(db.Box(x0, y0, x1, y1))
    return units, boxes


def boxes_of(region):
    """Rectangles that cover a rectilinear region."""
    return [polygon.bbox() for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()]


def main():
    parser = argparse.ArgumentParser(description="Open the reserved M7 bands and the M9 supply pins in a LEF abstract")
    parser.add_argument("--lef", required=True, help="abstract with one obstruction a layer over the whole block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the band blockages")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--pin-layer", default="M9")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, bands = read_blockages(args.def_file, args.band_layer)
    if not bands:
        sys.exit(f"no {args.band_layer} blockages in {args.def_file}")
    print(f"{len(bands)} reserved {args.band_layer} bands")
    with open(args.lef) as handle:
        text = handle.read()

    # Supply pin shapes on the pin layer
    pins = db.Region()
    for port in re.finditer(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", text.split("OBS")[0]):
        if port.group(1) != args.pin_layer:
            continue
        for box in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", port.group(2)):
            x0, y0, x1, y1 = (round(float(value) * units) for value in box.groups())
            pins.insert(db.Box(x0, y0, x1, y1))

    # Obstructions, layer by layer
    obstruction = re.search(r"(\n\s*OBS\s*\n)(.*?)(\n\s*END\s*\n)", text, re.S)
    if not obstruction:
        sys.exit(f"no obstructions in {args.lef}")
    lines = []
    opened = 0
    for layer_match in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER |\Z)", obstruction.group(2), re.S):
        layer, body = layer_match.group(1), layer_match.group(2)
        if not KEPT_LAYERS.match(layer):
            continue
        region = db.Region()
        for box in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body):
            x0, y0, x1, y1 = (round(float(value) * units) for value in box.groups())
            region.insert(db.Box(x0, y0, x1, y1))
        if layer == args.band_layer:
            for band in bands:
                region -= db.Region(band)
            opened += 1
        if layer == args.pin_layer:
            region -= pins
        lines.append(f"    LAYER {layer} ;")
        for box in boxes_of(region.merged()):
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (box.left / units, box.bottom / units, box.right / units, box.top / units))
    if not opened:
        sys.exit(f"the abstract has no obstruction on {args.band_layer}")
    text = text[:obstruction.start(2)] + "\n".join(lines) + text[obstruction.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}: {args.band_layer} bands and {args.pin_layer} supply pins left open")


if __name__ == "__main__":
    main()
