#!/usr/bin/env python3
"""Measure the layout shapes under the markers of one deck rule.

Reads the GDS of a layout and the violation list of a sign-off DRC run
(one marker a line: rule x0 y0 x1 y1, in microns), takes a spread of the
markers of one rule, and reports for each the shapes of the layer that
touch it (width and height), the cuts above and below them, and, from the
DEF, which special net's via stack and which cell or macro lies under it.
The report is for run records; it judges nothing.

    measure_markers.py --gds L.gds --def L.def --violations V.txt \
        --rule M7.W.3 --layer 70/0 --count 12
"""

import argparse
import collections
import re
import sys

import klayout.db as kdb

# Cut layers below and above each metal of the ASAP7 layer map
CUTS = {"70/0": ("65/0", "75/0"), "60/0": ("55/0", "65/0"), "80/0": ("75/0", "85/0")}


# Outlines of the SRAM macros (from their LEF abstracts)
MACRO_SIZES = {"fakeram7_2048x39": (20.330, 166.600), "fakeram7_256x256": (33.250, 84.000)}


def read_markers(path, rule):
    markers = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == rule:
                markers.append(tuple(float(value) for value in fields[1:]))
    return markers


def read_def(path):
    """Return units, components (name, master, x, y) and special-net vias."""
    units = 1000
    components = []
    special_vias = collections.defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("SPECIALNETS"):
                section = "special"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END SPECIALNETS"):
                section = None
            elif section == "components" and stripped.startswith("-"):
                match = re.search(r"^- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
            elif section == "special":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                for match in re.finditer(r"\( (-?\d+) (-?\d+) \) (\S+)", stripped):
                    via = match.group(3)
                    if not via.startswith("(") and via not in ("+", ";"):
                        special_vias[net].append((int(match.group(1)), int(match.group(2)), via))
    return units, components, special_vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype of the rule's metal")
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()

    markers = read_markers(args.violations, args.rule)
    if not markers:
        print(f"FAIL: no marker of {args.rule} in {args.violations}")
        sys.exit(1)
    lengths = collections.Counter(round(max(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in markers)
    print(f"{len(markers)} markers of {args.rule}; edge lengths (um): "
          + ", ".join(f"{length} x{count}" for length, count in lengths.most_common()))

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    layer_number, datatype = (int(value) for value in args.layer.split("/"))
    metal = layout.find_layer(layer_number, datatype)
    below, above = CUTS.get(args.layer, (None, None))
    cut_layers = {}
    for name in (below, above):
        if name:
            number, kind = (int(value) for value in name.split("/"))
            cut_layers[name] = layout.find_layer(number, kind)

    units, components, special_vias = read_def(args.def_file)

    # A spread over the markers of each edge length
    sample = []
    for length, count in lengths.most_common():
        group = [m for m in markers if round(max(m[2] - m[0], m[3] - m[1]), 3) == length]
        share = max(2, args.count * count // len(markers))
        step = max(1, len(group) // share)
        sample += group[::step][:share]
    print(f"{'marker (um)':<34} {'shape x0..x1 (um)':<22} {'width':>6} {'height':>6} {'cuts below':>10} {'cuts above':>10}  stack / under")
    for x0, y0, x1, y1 in sample:
        probe = kdb.Box(int(round(x0 / dbu)) - 1, int(round(y0 / dbu)) - 1, int(round(x1 / dbu)) + 1, int(round(y1 / dbu)) + 1)
        shapes = kdb.Region(top.begin_shapes_rec_touching(metal, probe)).merged()
        for polygon in shapes.each():
            box = polygon.bbox()
            if not box.touches(probe):
                continue
            counts = []
            for name in (below, above):
                if name is None:
                    counts.append("-")
                    continue
                cuts = kdb.Region(top.begin_shapes_rec_overlapping(cut_layers[name], box))
                counts.append(str(cuts.count()))
            # Special-net via placed at this spot
            cx = (box.left + box.right) / 2 * dbu
            cy = (box.bottom + box.top) / 2 * dbu
            found = []
            for net, vias in special_vias.items():
                for vx, vy, via in vias:
                    if abs(vx / units - cx) < 0.35 and abs(vy / units - cy) < 0.1 and (net, via) not in found:
                        found.append((net, via))
            stack = "-"
            if found:
                stack = found[0][0] + " " + " ".join(via for net, via in found if net == found[0][0])
            under = "rows"
            for name, master, px, py in components:
                if master.startswith("fakeram7_"):
                    width, height = MACRO_SIZES[master]
                    if px / units <= cx <= px / units + width and py / units <= cy <= py / units + height:
                        under = f"{name} ({master})"
                        break
            print(f"{x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}  {box.left * dbu:9.3f}..{box.right * dbu:9.3f}"
                  f" {box.width() * dbu:6.3f} {box.height() * dbu:6.3f} {counts[0]:>10} {counts[1]:>10}  {stack} / {under}")


if __name__ == "__main__":
    main()
