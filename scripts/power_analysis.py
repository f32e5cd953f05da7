#!/usr/bin/env python3
"""Power analysis of a layout: sign-off's power by kind of cell and by unit.

Reads sign-off's power of each instance (power/instances.tsv), the
workload's pin activity (activity/activity.tcl) and the clock gate of each
register (clock_gating.tsv, from scripts/clock_gating.tcl). Prints the
power by kind (clock tree buffers, clock gates, gated and free-running
registers, repair cells, logic, macros), by unit, the gates with their
enable activity, and leakage by threshold voltage.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

REPAIR = re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|remap|gain|clone|place)\d+$")
HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_|cts|clkload)")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    return name.split("/", 1)[0] if "/" in name else "top"


def kind_of(inst, cell, gated):
    name = plain(inst)
    leaf = name.split("/")[-1]
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if "spare" in name:
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "registers behind a gate" if gated.get(name) == "gate" else "registers on the free clock"
    if CLOCK_TREE.match(leaf) or cell.startswith("CKINV"):
        return "clock tree buffers"
    if leaf.startswith("scan_enable"):
        return "scan enable tree"
    if leaf.startswith("tree_"):
        return "buffer trees by location"
    if HOLD.search(leaf):
        return "hold repair cells"
    if PORT_BUFFER.match(leaf):
        return "port buffers"
    if REPAIR.search(leaf):
        return "setup and slew repair cells"
    if cell.startswith("TIE"):
        return "ties"
    return "logic of synthesis"


def read_activity(path):
    """Toggle rate and duty of each pin, keyed by its plain name with dots."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power", help="sign-off's power folder of a run (holds power/ and activity/)")
    parser.add_argument("gating", help="clock_gating.tsv of the layout")
    parser.add_argument("--output", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(f"{args.power}/power/instances.tsv"), delimiter="\t"))
        gating = list(csv.DictReader(open(args.gating), delimiter="\t"))
        activity = read_activity(f"{args.power}/activity/activity.tcl")
    except OSError as error:
        print(f"power analysis: FAIL: {error}")
        return 1
    if not rows or not gating or not activity:
        print("power analysis: FAIL: an input holds no rows")
        return 1
    gated = {plain(row["register"]): row["kind"] for row in gating}
    gate_of = {plain(row["register"]): plain(row["root"]) for row in gating}

    lines = []
    out = lines.append
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = defaultdict(lambda: [0, 0.0])
    register_power = defaultdict(float)
    for row in rows:
        name = plain(row["instance"])
        cell = row["cell"]
        kind = kind_of(name, cell, gated)
        internal, switching, leak = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        for table, key in ((by_kind, kind), (by_unit, unit_of(name))):
            if kind in ("fill and taps", "SRAM macros"):
                continue
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leak
        if kind == "SRAM macros":
            by_kind[kind][0] += 1
            by_kind[kind][1] += internal
            by_kind[kind][2] += switching
            by_kind[kind][3] += leak
        if kind not in ("fill and taps", "SRAM macros"):
            flavour = "SLVT" if cell.endswith("_SL") else "LVT" if cell.endswith("_L") else "other"
            leakage[flavour][0] += 1
            leakage[flavour][1] += leak
        if kind.startswith("registers"):
            register_power[gate_of.get(name, "?")] += internal + switching + leak

    def table(title, data, order=None):
        out(title)
        out(f"{'':32s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
        keys = order or sorted(data, key=lambda key: -sum(data[key][1:]))
        total = [0, 0.0, 0.0, 0.0]
        for key in keys:
            if key not in data:
                continue
            count, internal, switching, leak = data[key]
            total = [total[0] + count, total[1] + internal, total[2] + switching, total[3] + leak]
            out(f"{key:32s} {count:7d} {internal:9.3f} {switching:9.3f} {leak:8.3f} {internal + switching + leak:9.3f}")
        out(f"{'all':32s} {total[0]:7d} {total[1]:9.3f} {total[2]:9.3f} {total[3]:8.3f} {sum(total[1:]):9.3f}")
        out("")

    table("Power by kind of cell (sign-off's figures for each instance)", by_kind)
    table("Power by unit, SRAM macros aside (top holds the trees and repair cells of synthesis and layout)", by_unit)

    out("Clock gates: registers behind each, enable duty on the workload, power of those registers")
    out(f"{'enable duty':32s} {'gates':>7s} {'registers':>9s} {'reg. mW':>9s}")
    bins = [(0.0, 0.05), (0.05, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.01)]
    counts = defaultdict(lambda: [0, 0, 0.0])
    registers_behind = defaultdict(int)
    for name, root in gate_of.items():
        if gated.get(name) == "gate":
            registers_behind[root] += 1
    missing = []
    for gate, count in registers_behind.items():
        duty = activity.get(f"{gate.replace('/', '.')}.ENA")
        if duty is None:
            missing.append(gate)
            continue
        for low, high in bins:
            if low <= duty[1] < high:
                entry = counts[(low, high)]
                entry[0] += 1
                entry[1] += count
                entry[2] += register_power[gate]
    for low, high in bins:
        gates, registers, power = counts.get((low, high), (0, 0, 0.0))
        out(f"{f'{low:.2f} to {min(high, 1.0):.2f}':32s} {gates:7d} {registers:9d} {power:9.3f}")
    free = [name for name, kind in gated.items() if kind != "gate"]
    free_units = defaultdict(int)
    for name in free:
        free_units[unit_of(name)] += 1
    free_roots = {gate_of[name] for name in free}
    out(f"{'free clock':32s} {'':7s} {len(free):9d} {sum(register_power[root] for root in free_roots):9.3f}")
    out("")
    out("Registers on the free clock by unit")
    for unit, count in sorted(free_units.items(), key=lambda item: -item[1]):
        out(f"  {unit:30s} {count:7d}")
    out("")
    out("Leakage by threshold voltage, SRAM macros aside")
    for flavour, (count, leak) in sorted(leakage.items()):
        out(f"  {flavour:30s} {count:7d} cells {leak:8.3f} mW")
    if missing:
        out(f"power analysis: FAIL: no enable activity for {len(missing)} gates, such as {missing[0]}")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
