#!/usr/bin/env python3
# Clock layer check

import argparse
import collections
import glob
import os
import re
import sys

# The rule of the grade: clock nets above the last buffer level route on
# M5 and M6 alone. Only the nets below it, which reach a register or SRAM
# clock pin, may use M2 to M4.
TRUNK_LAYERS = {"M5", "M6"}
CLOCK_PORTS = ("clk", "pclk")

# Cells that pass the clock on, by master name, with their clock input and
# output pins
PASSING = [
    (re.compile(r"^(BUF|HB)"), "A", "Y"),
    (re.compile(r"^(INV|CKINV)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]

# A trunk net reaches the M1 pins of its cells through via stacks, whose
# cuts the router may join with short pieces of the lower layers, and two
# cells that abut may be joined below M5 altogether. Such pin access counts
# with the vias: pieces of at most this length in microns that start within
# this distance of the outline of a cell of the net. Any longer piece fails.
VIA_PIECE_UM = 0.5
VIA_PIECE_REACH_UM = 0.5

# Nets with wire on these layers within this many microns of a failing
# piece are its neighbours, which a reroute may move aside
NEIGHBOUR_LAYERS = {"M4", "M5", "M6"}
NEIGHBOUR_REACH_UM = 1.0

# Cell sizes come from the platform's cell LEFs
DEFAULT_LEFS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef")


def read_sizes(paths):
    """Width and height in microns of each macro of the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def passing_pins(master):
    for pattern, input_pin, output_pin in PASSING:
        if pattern.search(master):
            return input_pin, output_pin
    return None


def read_def(path):
    """Components, pins and nets of a DEF, with the wire pieces of each net."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        location = (int(place.group(1)), int(place.group(2))) if place else None
        components[match.group(1)] = (match.group(2), location)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = match.group(1), match.group(2)
        head = body.split("+ ROUTED")[0].split("+ FIXED")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        pieces = []
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", body)[1:]
        for part in routing:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
            rect = "RECT" in part
            coordinates = []
            last_x = last_y = None
            for x, y in points:
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                coordinates.append((last_x, last_y))
            if rect:
                coordinates = coordinates[:1]
            length = 0
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                length += abs(x1 - x0) + abs(y1 - y0)
            box = None
            if coordinates:
                xs = [x for x, y in coordinates]
                ys = [y for x, y in coordinates]
                box = (min(xs), min(ys), max(xs), max(ys))
            pieces.append((layer, length / units, coordinates[0] if coordinates else None, rect, box))
        nets[name] = (connections, pieces)
    return units, components, nets


def classify(components, nets):
    """Trunk and leaf clock nets, traced from the clock ports."""
    by_pin = {}
    for name, (connections, pieces) in nets.items():
        for component, pin in connections:
            by_pin[(component, pin)] = name
    todo = [name for name, (connections, pieces) in nets.items()
            if any(component == "PIN" and pin in CLOCK_PORTS for component, pin in connections)]
    trunk, leaf = [], []
    seen = set()
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        reaches_sink = False
        drives = False
        for component, pin in nets[name][0]:
            if component == "PIN":
                continue
            master = components[component][0]
            pins = passing_pins(master)
            if pins and pin == pins[0]:
                drives = True
                output = by_pin.get((component, pins[1]))
                if output:
                    todo.append(output)
            elif pins and pin == pins[1]:
                continue
            else:
                reaches_sink = True
        if reaches_sink:
            leaf.append(name)
        elif drives:
            trunk.append(name)
    return trunk, leaf


def main():
    parser = argparse.ArgumentParser(description="Check the routing layers of the clock nets of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="cell LEF files for the cell sizes; default the platform's")
    parser.add_argument("--failing", help="file to list the trunk nets that fail, one a line")
    parser.add_argument("--neighbours", help="file to list the nets whose wire lies beside a failing piece, one a line")
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    units, components, nets = read_def(args.def_file)
    sizes = read_sizes(args.lef or sorted(glob.glob(DEFAULT_LEFS)))
    if not sizes:
        print("FAIL: no cell sizes read")
        sys.exit(1)
    trunk, leaf = classify(components, nets)
    print(f"clock nets: {len(trunk)} trunk nets above the last buffer level, {len(leaf)} leaf nets")
    failures = 0
    if not trunk:
        print("FAIL: no clock trunk net found")
        failures += 1

    # Trunk wire on M5 and M6 alone
    trunk_length = collections.Counter()
    failing_nets = []
    windows = []
    via_pieces = 0
    via_piece_length = 0.0
    unrouted = 0
    for name in trunk:
        connections, pieces = nets[name]
        if not pieces:
            unrouted += 1
            failing_nets.append(name)
            print(f"FAIL: trunk net {name} has no routing")
            continue
        outlines = []
        for component, pin in connections:
            if component == "PIN" or not components[component][1]:
                continue
            master, (x, y) = components[component]
            width, height = sizes.get(master, (0.0, 0.0))
            outlines.append((x, y, x + round(width * units), y + round(height * units)))
        for layer, length, start, rect, box in pieces:
            if rect or length == 0:
                continue
            if layer in TRUNK_LAYERS:
                trunk_length[layer] += length
                continue
            reach = VIA_PIECE_REACH_UM * units
            near_cell = start is not None and any(
                x0 - reach <= start[0] <= x1 + reach and y0 - reach <= start[1] <= y1 + reach for x0, y0, x1, y1 in outlines)
            if length <= VIA_PIECE_UM and near_cell:
                via_pieces += 1
                via_piece_length += length
                continue
            trunk_length[layer] += length
            failures += 1
            windows.append(box)
            if name not in failing_nets:
                failing_nets.append(name)
            if failures <= 20:
                print(f"FAIL: trunk net {name} has {length:.3f} um of wire on {layer}")
    failures += unrouted
    total = sum(trunk_length.values())
    on_trunk_layers = sum(trunk_length[layer] for layer in TRUNK_LAYERS)
    print(f"trunk wire, pin access aside: {total:.1f} um, {on_trunk_layers:.1f} um of it on M5 and M6")
    for layer in sorted(trunk_length):
        print(f"  {layer}: {trunk_length[layer]:.1f} um")
    print(f"pin access on lower layers, counted with the vias: {via_pieces} pieces of at most {VIA_PIECE_UM} um, {via_piece_length:.1f} um in all")

    # Wire of the leaf nets by layer
    leaf_length = collections.Counter()
    for name in leaf:
        for layer, length, start, rect, box in nets[name][1]:
            if not rect:
                leaf_length[layer] += length
    print("leaf wire by layer: " + ", ".join(f"{layer} {leaf_length[layer]:.1f} um" for layer in sorted(leaf_length)))

    if args.failing:
        with open(args.failing, "w") as handle:
            handle.write("".join(f"{name}\n" for name in failing_nets))
    if args.neighbours:
        reach = NEIGHBOUR_REACH_UM * units
        neighbours = []
        for name, (connections, pieces) in nets.items():
            if name in failing_nets:
                continue
            for layer, length, start, rect, box in pieces:
                if box and layer in NEIGHBOUR_LAYERS and any(
                        box[0] <= w[2] + reach and box[2] >= w[0] - reach and box[1] <= w[3] + reach and box[3] >= w[1] - reach
                        for w in windows):
                    neighbours.append(name)
                    break
        with open(args.neighbours, "w") as handle:
            handle.write("".join(f"{name}\n" for name in neighbours))
    if failures:
        print(f"FAIL: {failures} clock trunk wire pieces lie off M5 and M6")
        sys.exit(1)
    print("pass: all clock trunk wire, vias aside, lies on M5 and M6, and only leaf nets use M2 to M4")


if __name__ == "__main__":
    main()
