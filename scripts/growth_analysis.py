#!/usr/bin/env python3
"""Growth analysis of a layout: what each repair step treated, by net class.

Reads the records that the layout stages write (flow/lib/analysis.tcl):
nets.tsv of the placement before repair, cells.tsv and endpoints.tsv of
each stage. Prints, for each repair step and cause, the cells and area by
class of the net that they serve, and the failing setup endpoints by unit
with the step at which each first fails.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

STAGES = ["place", "cts", "eco1", "eco2"]
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "eco1": "routed, round 1", "eco2": "routed, round 2"}
ENDPOINT_STEPS = ["first placement", "electrical repair", "clock tree", "routed"]

CLASSES = [
    "activation broadcast",
    "weight buses",
    "state-bank buses",
    "core reset fan-out",
    "control fan-out",
    "scan enable",
    "port paths",
    "between columns",
    "within a unit",
    "unclassified",
]

LANE = re.compile(r"u_mac_lane$")
WEIGHT = re.compile(r"u_(weight_bank|secded_decoder)$")
STATE = re.compile(r"u_state_(bank|port)$")
RESET = re.compile(r"^u_reset_sync")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
RESET_PORTS = ("rst_n", "test_mode")
CONTROL_FANOUT = 16


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def reset_nets(by_name):
    """Nets of the core reset: those that the reset synchronizers drive,
    and those of the top level's cells that take only these and ports (the
    test-mode bypass, and the buffers and inverters that synthesis put on
    the reset). A gate that also takes another signal, such as a lane's
    enable, ends the reset there."""
    found = {name for name, row in by_name.items() if RESET.match(row["driver_unit"])}
    found |= {
        name
        for name, row in by_name.items()
        if name in RESET_PORTS or (PORT_BUFFER.match(row["driver"]) and row["driver_inputs"] in RESET_PORTS)
    }
    for _ in range(64):
        more = {
            name
            for name, row in by_name.items()
            if name not in found
            and row["driver_unit"] == "top"
            and not row["driver_master"].startswith(("SDF", "DFF"))
            and row["driver_inputs"] != "-"
            and all(net in found for net in row["driver_inputs"].split(","))
        }
        if not more:
            break
        found |= more
    return found


def net_class(row, loads, fanout, reset=False):
    """Class of a net of the placement before repair, from the root of
    its buffer tree: the root's driver, the units of the tree's loads and
    the tree's fanout."""
    name = row["net"]
    driver = row["driver"]
    driver_unit = row["driver_unit"]
    if name.startswith("scan_enable") or name == "scan_en" or driver.startswith("scan_enable"):
        return "scan enable"
    if row["ports"] != "-" or driver_unit == "port" or PORT_BUFFER.match(driver):
        return "port paths"
    if reset or RESET.match(driver_unit):
        return "core reset fan-out"
    lane_loads = any(LANE.search(unit) for unit in loads)
    if driver_unit == "u_operand_buffer" and lane_loads:
        return "activation broadcast"
    if WEIGHT.search(driver_unit) and (lane_loads or any(not WEIGHT.search(u) for u in loads)):
        return "weight buses"
    if STATE.search(driver_unit) or any(STATE.search(unit) for unit in loads):
        if any(unit != driver_unit for unit in loads):
            return "state-bank buses"
    if fanout >= CONTROL_FANOUT:
        return "control fan-out"
    if any(unit != driver_unit for unit in loads):
        return "between columns"
    return "within a unit"


def classify(rows):
    """Class of every net: each net takes the class of the root of the
    buffer and inverter tree that it belongs to."""
    by_name = {row["net"]: row for row in rows}

    def root(name):
        seen = set()
        while by_name[name]["driver_input"] in by_name and name not in seen:
            seen.add(name)
            name = by_name[name]["driver_input"]
        return name

    roots = {name: root(name) for name in by_name}
    loads = defaultdict(set)
    fanout = defaultdict(int)
    for name, top in roots.items():
        row = by_name[name]
        if row["load_units"] != "-":
            loads[top].update(row["load_units"].split(","))
        fanout[top] += int(row["fanout"])
    for top in loads:
        if len(loads[top]) > 1:
            loads[top].discard("top")
    reset = reset_nets(by_name)
    return {name: net_class(by_name[top], loads[top], fanout[top], name in reset or top in reset) for name, top in roots.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="the flow's build folder")
    parser.add_argument("--output", help="also write the tables to this file")
    args = parser.parse_args()

    nets_file = os.path.join(args.build, "place", "nets.tsv")
    if not os.path.exists(nets_file):
        sys.exit(f"growth analysis: FAIL: {nets_file} is missing")
    classes = classify(read_tsv(nets_file))

    lines = []
    out = lines.append
    missing = []
    cell_class = {}
    table = defaultdict(lambda: [0, 0.0])
    step_totals = defaultdict(lambda: [0, 0.0])
    for stage in STAGES:
        path = os.path.join(args.build, stage, "cells.tsv")
        if not os.path.exists(path):
            if stage in ("place", "cts"):
                missing.append(path)
            continue
        for row in read_tsv(path):
            net = row["net"]
            if net in classes:
                kind = classes[net]
            elif row["net_driver"] in cell_class:
                kind = cell_class[row["net_driver"]]
            else:
                kind = "unclassified"
            if row["change"] == "added":
                cell_class[row["inst"]] = kind
            step = f"{STAGE_NAMES[stage]}: {row['step']}"
            if row["step"] == "electrical repair" and row["cause"] != row["step"]:
                step += f" ({row['cause']})"
            if row["change"] == "resized":
                step += ", resizing"
            entry = table[(step, kind)]
            entry[0] += 1 if row["change"] == "added" else 0
            entry[1] += float(row["area_um2"])
            total = step_totals[step]
            total[0] += 1 if row["change"] == "added" else 0
            total[1] += float(row["area_um2"])
    if missing:
        for path in missing:
            print(f"growth analysis: FAIL: {path} is missing")
        return 1

    out("Cells added and area by repair step and net class")
    out(f"{'step (cause)':48s} {'class':22s} {'cells':>7s} {'area um2':>9s}")
    for step in step_totals:
        for kind in CLASSES:
            if (step, kind) in table:
                count, area = table[(step, kind)]
                out(f"{step:48s} {kind:22s} {count:7d} {area:9.1f}")
        count, area = step_totals[step]
        out(f"{step:48s} {'all':22s} {count:7d} {area:9.1f}")
    out("")

    by_class = defaultdict(lambda: [0, 0.0])
    for (step, kind), (count, area) in table.items():
        by_class[kind][0] += count
        by_class[kind][1] += area
    out("All repair steps by net class")
    out(f"{'class':22s} {'cells':>7s} {'area um2':>9s} {'nets in netlist':>16s}")
    net_counts = defaultdict(int)
    for kind in classes.values():
        net_counts[kind] += 1
    for kind in CLASSES:
        count, area = by_class.get(kind, (0, 0.0))
        out(f"{kind:22s} {count:7d} {area:9.1f} {net_counts.get(kind, 0):16d}")
    out("")

    # Failing endpoints by unit and the step where each first fails
    first = {}
    worst = {}
    counts = defaultdict(lambda: defaultdict(int))
    for stage in STAGES:
        path = os.path.join(args.build, stage, "endpoints.tsv")
        if not os.path.exists(path):
            continue
        for row in read_tsv(path):
            endpoint = row["endpoint"]
            counts[row["step"]][row["unit"]] += 1
            if endpoint not in first:
                first[endpoint] = (row["step"], row["unit"])
            key = (row["step"], row["unit"])
            worst[key] = min(worst.get(key, 0.0), float(row["slack_ps"]))
    steps = [step for step in ENDPOINT_STEPS if step in counts]
    firsts = defaultdict(lambda: defaultdict(int))
    for step, unit in first.values():
        firsts[unit][step] += 1
    out("Failing setup endpoints at SS by unit: count (worst slack ps) at each step, and the step where they first fail")
    header = f"{'unit':28s}" + "".join(f" {step:>22s}" for step in steps) + "  first fail: " + ", ".join(steps)
    out(header)
    units = sorted({unit for step in counts for unit in counts[step]}, key=lambda u: min(worst.get((s, u), 0.0) for s in steps))
    for unit in units:
        cells = ""
        for step in steps:
            count = counts[step].get(unit, 0)
            cells += f" {count:>10d} ({worst.get((step, unit), 0.0):7.1f})" if count else f" {'-':>22s}"
        out(f"{unit:28s}{cells}  " + ", ".join(str(firsts[unit].get(step, 0)) for step in steps))
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
