#!/usr/bin/env python3
# Spare assignment of a metal-only change

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import TIE_MASTERS, cluster_of, read_def, read_pins, DEFAULT_LEFS  # noqa: E402

import glob  # noqa: E402

CELL_SUFFIX = "_ASAP7_75t_L"
NET_PREFIX = "status_clear_"

# Layers that a metal-only change may not touch, from V4 up
FROZEN_LAYERS = ("V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad")


def read_patch(path):
    """Existing nets, patch cells and moved pins of a patch description."""
    nets, cells, moves = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if fields[0] == "net" and len(fields) == 5:
                nets[fields[1]] = {"net": fields[2], "driver": fields[3], "master": fields[4], "where": where}
            elif fields[0] == "cell" and len(fields) >= 4:
                pins = dict(field.split("=", 1) for field in fields[3:])
                cells.append({"function": fields[1], "kind": fields[2], "pins": pins, "where": where})
            elif fields[0] == "move" and len(fields) == 4:
                moves.append({"inst": fields[1], "pin": fields[2], "alias": fields[3], "where": where})
            else:
                raise SystemExit(f"{where}: cannot read '{line.strip()}'")
    return nets, cells, moves


def net_layers(path, names):
    """Layers and vias of the wiring of each named net in a DEF."""
    wanted = set(names)
    layers = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", block))
        for via in re.findall(r"\)\s+(\w+)\s*(?=\n|$|;)", block):
            used.add(via)
        layers[name] = used
    return layers


def frozen_in(used):
    """Frozen layers that a net's wiring reaches, vias by their upper cut."""
    found = set()
    for name in used:
        if name in FROZEN_LAYERS:
            found.add(name)
        match = re.match(r"VIA(\d)(\d)", name)
        if match and int(match.group(1)) >= 4:
            found.add(f"V{match.group(1)}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Assign the cells of a metal-only change to free spare cells")
    parser.add_argument("patch", help="the patch description")
    parser.add_argument("def_file", help="the start layout's DEF")
    parser.add_argument("--spares", required=True, help="the start layout's spare list (CSV)")
    parser.add_argument("--output", required=True, help="folder for the assignment, the edits and the net list")
    args = parser.parse_args()

    failures = []
    nets, cells, moves = read_patch(args.patch)
    print(f"spare assignment: {len(cells)} patch cells, {len(nets)} existing nets, {len(moves)} moved pins")
    components, def_nets, _ = read_def(args.def_file)
    macros = read_pins(sorted(glob.glob(DEFAULT_LEFS)))
    net_of_pin = {}
    for net, pins in def_nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net

    # Existing nets, each on the cell that the description names
    for alias, record in nets.items():
        pins = def_nets.get(record["net"])
        if pins is None:
            failures.append(f"{record['where']}: net {record['net']} is not in the layout")
            continue
        driver = components.get(record["driver"])
        if driver is None or driver["master"] != record["master"] or record["driver"] not in {inst for inst, pin in pins}:
            failures.append(f"{record['where']}: net {record['net']} is not driven by {record['driver']} ({record['master']})")

    # Moved pins, each on a net of the start layout
    for move in moves:
        if move["inst"] not in components:
            failures.append(f"{move['where']}: no instance {move['inst']}")
            continue
        move["old_net"] = net_of_pin.get((move["inst"], move["pin"]))
        if move["old_net"] is None:
            failures.append(f"{move['where']}: {move['inst']}/{move['pin']} is on no net")

    # Every input of a patch cell on a net, and every pin of its kind used
    functions = {cell["function"] for cell in cells}
    for cell in cells:
        master = cell["kind"] + CELL_SUFFIX
        if master not in macros:
            failures.append(f"{cell['where']}: no cell {master}")
            continue
        inputs = macros[master]["pins"]["INPUT"]
        if set(cell["pins"]) != inputs:
            failures.append(f"{cell['where']}: {master} has inputs {sorted(inputs)}, the line gives {sorted(cell['pins'])}")
        for pin, alias in cell["pins"].items():
            if alias not in nets and alias not in functions:
                failures.append(f"{cell['where']}: {pin}={alias} names no net")
        cell["output"] = sorted(macros[master]["pins"]["OUTPUT"])[0]
    for move in moves:
        if move["alias"] not in functions:
            failures.append(f"{move['where']}: {move['alias']} is no patch cell")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    # Free spares: inputs on their own tie, output without load
    free = collections.defaultdict(list)
    tie_of = {}
    for name, component in components.items():
        if not name.startswith("spare_") or component["master"].startswith(TIE_MASTERS):
            continue
        pins = macros[component["master"]]["pins"]
        input_nets = {net_of_pin.get((name, pin)) for pin in pins["INPUT"]}
        if len(input_nets) != 1 or None in input_nets:
            continue
        tie_net = input_nets.pop()
        ties = [inst for inst, pin in def_nets[tie_net] if inst in components and components[inst]["master"].startswith(TIE_MASTERS)]
        output_net = net_of_pin.get((name, sorted(pins["OUTPUT"])[0]))
        if len(ties) != 1 or (output_net is not None and len(def_nets[output_net]) > 1):
            continue
        tie_of[name] = (ties[0], tie_net)
        free[component["master"]].append(name)

    # Places of the pins on each net that a patch cell joins: every pin of an
    # existing net, and the moved pins of a new one
    def place(inst):
        component = components[inst]
        return component["x"], component["y"]

    net_points = {}
    for alias, record in nets.items():
        net_points[alias] = [place(inst) for inst, pin in def_nets[record["net"]] if inst in components]
    for cell in cells:
        net_points[cell["function"]] = [place(move["inst"]) for move in moves if move["alias"] == cell["function"]]

    # Wire is charged by the strength of the net's driver: four times on an
    # existing net, whose other loads it slows, twice behind an x1 cell, and
    # once behind a buffer, so that the buffers take the long wires
    weight = {alias: 4.0 for alias in nets}
    for cell in cells:
        weight[cell["function"]] = 2.0 if cell["kind"].endswith("x1") else 1.0

    def span(points):
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Wire of the change: the span of every net that a patch cell joins, with
    # the patch cells at their spares
    aliases = sorted(set(alias for cell in cells for alias in cell["pins"].values()) | functions)
    on_net = {alias: [cell["function"] for cell in cells if alias in cell["pins"].values() or alias == cell["function"]] for alias in aliases}

    def total(choice):
        return sum(weight[alias] * span(net_points[alias] + [place(choice[function]) for function in on_net[alias]]) for alias in aliases)

    # Start from the nearest free spare of each kind, then move single cells
    # to other free spares or swap two cells of a kind while the wire drops
    chosen = {}
    for cell in cells:
        candidates = [name for name in free[cell["kind"] + CELL_SUFFIX] if name not in chosen.values()]
        if not candidates:
            print(f"FAIL: {cell['where']}: no free spare of kind {cell['kind']}")
            return 1
        points = [point for alias in list(cell["pins"].values()) + [cell["function"]] for point in net_points[alias]] or [place(candidates[0])]
        chosen[cell["function"]] = min(candidates, key=lambda name: (sum(abs(place(name)[0] - x) + abs(place(name)[1] - y) for x, y in points), name))
    best = total(chosen)
    improved = True
    while improved:
        improved = False
        for cell in cells:
            function = cell["function"]
            options = [name for name in free[cell["kind"] + CELL_SUFFIX] if name != chosen[function]]
            for name in sorted(options):
                trial = dict(chosen)
                holder = next((other for other, spare in chosen.items() if spare == name), None)
                if holder is not None:
                    trial[holder] = chosen[function]
                trial[function] = name
                wire = total(trial)
                if wire < best - 1e-6:
                    chosen, best, improved = trial, wire, True
    for cell in cells:
        here = place(chosen[cell["function"]])
        cell["points"] = [point for alias in list(cell["pins"].values()) + [cell["function"]] for point in net_points[alias] + [place(chosen[other]) for other in on_net[alias] if other != cell["function"]]] or [here]
        cell["wire"] = sum(span(net_points[alias] + [place(chosen[other]) for other in on_net[alias]]) for alias in list(cell["pins"].values()) + [cell["function"]])
    print(f"spare assignment: weighted wire of the change {best:.1f} um")

    # Report and write the assignment
    os.makedirs(args.output, exist_ok=True)
    rows = []
    for cell in cells:
        inst = chosen[cell["function"]]
        x, y = place(inst)
        nearest = min(abs(x - px) + abs(y - py) for px, py in cell["points"])
        farthest = max(abs(x - px) + abs(y - py) for px, py in cell["points"])
        rows.append([inst, cell["kind"], cluster_of(inst), cell["function"], f"{x:.3f}", f"{y:.3f}", f"{nearest:.1f}", f"{farthest:.1f}", f"{cell['wire']:.1f}"])
        print(f"  {cell['function']:20s} {cell['kind']:8s} -> {inst:22s} ({x:6.2f}, {y:5.2f}) um: nearest pin {nearest:5.1f} um, farthest {farthest:5.1f} um, its nets span {cell['wire']:6.1f} um")
    with open(os.path.join(args.output, "assignment.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "kind", "cluster", "function", "x_um", "y_um", "nearest_pin_um", "farthest_pin_um", "net_span_um"])
        writer.writerows(rows)

    # Edits for the layout session: free each spare from its tie, join its
    # pins, move the start pins, and name every net that changes
    def net_name(alias):
        return nets[alias]["net"] if alias in nets else NET_PREFIX + alias

    changed = set()
    with open(os.path.join(args.output, "edits.txt"), "w") as handle:
        for cell in cells:
            inst = chosen[cell["function"]]
            tie, tie_net = tie_of[inst]
            handle.write(f"untie {inst} {tie} {tie_net}\n")
            handle.write(f"create {net_name(cell['function'])}\n")
            handle.write(f"connect {inst} {cell['output']} {net_name(cell['function'])}\n")
            changed.update([tie_net, net_name(cell["function"])])
        for cell in cells:
            inst = chosen[cell["function"]]
            for pin, alias in sorted(cell["pins"].items()):
                handle.write(f"connect {inst} {pin} {net_name(alias)}\n")
                changed.add(net_name(alias))
        for move in moves:
            handle.write(f"move {move['inst']} {move['pin']} {net_name(move['alias'])}\n")
            changed.update([move["old_net"], net_name(move["alias"])])
    with open(os.path.join(args.output, "nets.txt"), "w") as handle:
        for name in sorted(changed):
            handle.write(name + "\n")

    # No net of the change may have wiring on a frozen layer
    layers = net_layers(args.def_file, changed)
    for name in sorted(changed):
        if name.startswith(NET_PREFIX):
            continue
        if name not in layers:
            failures.append(f"net {name} is not in the layout's NETS")
            continue
        frozen = frozen_in(layers[name])
        if frozen:
            failures.append(f"net {name} has wiring on {', '.join(frozen)}, which the change must not touch")
    print(f"spare assignment: {len(changed)} nets change, {sum(1 for name in changed if name.startswith(NET_PREFIX))} of them new")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"spare assignment: wrote {args.output}/assignment.csv, edits.txt and nets.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
