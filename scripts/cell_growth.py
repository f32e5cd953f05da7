#!/usr/bin/env python3
# Cell growth by cause

import argparse
import collections
import os
import re
import sys

# Stages in flow order, each with the growth notes that its script writes
STAGES = ("place", "cts", "route", "eco1", "eco2")

# Causes of the steps that the stage scripts note, by step name
STEP_CAUSES = {
    "buffer trees by location": "buffer trees of synthesis rebuilt by location",
    "scan chains and enable tree": "scan enable tree and scan outputs",
    "spare cells": "spare cells",
    "port buffers": "port buffers",
    "electrical repair": "electrical repair",
    "setup repair": "setup repair",
    "hold repair": "hold repair",
    "clock tree": "clock tree",
    "tap trim": "clock tree",
    "scan reorder": "scan reorder",
}

# Causes of the electrical repair, by the limit that a buffered net broke
REPAIR_CAUSES = ("capacitance", "slew", "fanout", "margin")

# Causes of new instances by the prefix of their name, for the stage
# differences of the saved databases. The repair steps name their cells
# by the move that made them, and the flow names its own.
NAME_CAUSES = [
    (re.compile(r"^scan_(enable|out)_buffer"), "scan enable tree and scan outputs"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^load_slew"), "electrical repair"),
    (re.compile(r"^(rebuffer|remap|split|clone|wire|gain)"), "setup repair"),
    (re.compile(r"^hold"), "hold repair"),
    (re.compile(r"^(clock_|clkbuf|clknet|clkload)"), "clock tree"),
]
DEF_STAGES = ("floorplan", "place", "cts", "route", "eco1", "eco2")


def read_notes(path):
    """Step lines of a growth file: (step, cells, area)."""
    notes = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\s*)(.+?)\s+(\d+)\s+(-?[\d.]+)\s*$", line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            notes.append((bool(match.group(1)), match.group(2), int(match.group(3)), float(match.group(4))))
    return notes


def read_synthesis(path):
    """Cell count and area of the synthesized netlist, and the area after the scan swap."""
    with open(path) as handle:
        text = handle.read()
    cells = re.search(r"standard cells (\d+)", text)
    area = re.search(r"cell area ([\d.]+) um2, after the scan swap ([\d.]+) um2", text)
    if not cells or not area:
        raise ValueError(f"{path}: no cell count or area")
    return int(cells.group(1)), float(area.group(1)), float(area.group(2))


def read_lef_areas(paths):
    """Area in um2 of each cell of the LEF files."""
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def clock_cells(def_path, areas):
    """Cells of the clock trunk, its padding and the leaf trees, and the tie cells, in a DEF."""
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = {m.group(1): m.group(2) for m in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    by_pin = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|NONDEFAULTRULE)", match.group(2))[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[match.group(1)] = connections
        for connection in connections:
            by_pin[connection] = match.group(1)

    # Walk the clock network from the clock ports through buffers,
    # inverters and clock gates
    passing = [(re.compile(r"^(BUF|HB|INV|CKINV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK")]
    todo = [name for name, connections in nets.items() if any(c == ("PIN", "clk") or c == ("PIN", "pclk") for c in connections)]
    seen = set()
    tree = set()
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        for component, pin in nets[name]:
            if component == "PIN":
                continue
            master = components[component]
            for pattern, input_pin, output_pin in passing:
                if pattern.search(master) and pin == input_pin:
                    if not master.startswith("ICG"):
                        tree.add(component)
                    output = by_pin.get((component, output_pin))
                    if output:
                        todo.append(output)
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for component in tree:
        if re.search(r"_pad_\d+$", component):
            kind = "clock tree: padding in front of taps and SRAM buffers"
        elif component.startswith("clock_"):
            kind = "clock tree: trunk and SRAM branch"
        else:
            kind = "clock tree: leaf trees"
        kinds[kind][0] += 1
        kinds[kind][1] += areas.get(components[component], 0.0)
    ties = [0, 0.0]
    for component, master in components.items():
        if master.startswith("TIE"):
            ties[0] += 1
            ties[1] += areas.get(master, 0.0)
    return dict(kinds), ties


def read_components(path):
    """Master of each component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    return {m.group(1): m.group(2) for m in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M)}


def name_cause(name, master):
    """Cause of a new instance by its name, or by its master for tie cells."""
    if master.startswith("TIE") and not name.startswith("spare_"):
        return "tie cells"
    leaf = name.split("/")[-1]
    for pattern, cause in NAME_CAUSES:
        if pattern.search(leaf):
            return cause
    return "other"


def stage_differences(build, design, areas):
    """Cells added and removed and area changed from stage to stage of the saved databases, by cause."""
    rows = []
    previous = None
    for stage in DEF_STAGES:
        path = os.path.join(build, stage, f"{design}.def")
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
        components = {name: master for name, master in read_components(path).items()
                      if master in areas and not master.startswith(("TAPCELL", "FILLER"))}
        if previous is not None:
            causes = collections.defaultdict(lambda: [0, 0.0])
            for name in components.keys() - previous.keys():
                entry = causes[name_cause(name, components[name])]
                entry[0] += 1
                entry[1] += areas[components[name]]
            for name in previous.keys() - components.keys():
                entry = causes[f"removed ({name_cause(name, previous[name])})"]
                entry[0] -= 1
                entry[1] -= areas[previous[name]]
            sizing = sum(areas[components[name]] - areas[previous[name]]
                         for name in components.keys() & previous.keys() if components[name] != previous[name])
            causes["sizing of cells that stay"][1] += sizing
            rows.append((stage, len(components), sum(areas[m] for m in components.values()), dict(causes)))
        previous = components
    return rows


def column_utilization(build, design_name, stages):
    """Cell area over row area of each logic column, at each of some stages."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_floorplan
    cells = check_floorplan.read_lef()
    regions = check_floorplan.read_def(os.path.join(build, "global", f"{design_name}.def"))["regions"]
    shares = {}
    for stage in stages:
        design = check_floorplan.read_def(os.path.join(build, stage, f"{design_name}.def"))
        rows, used = check_floorplan.column_areas(regions, design, cells)
        shares[stage] = {name: used[name] / rows[name] for name in rows if rows[name]}
    return shares


def count_netlist_ties(path):
    """Tie cells of the synthesized netlist."""
    with open(path) as handle:
        return len(re.findall(r"^\s*TIE\w+\s", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Break the cells that the layout adds down by cause")
    parser.add_argument("build", help="flow build folder, such as build/flow")
    parser.add_argument("--lef", action="append", help="cell LEF files; default the platform's")
    parser.add_argument("--design", default="wasp_sse", help="top module, which names the stage files")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    areas = read_lef_areas(lefs)
    if not areas:
        sys.exit("FAIL: no cell areas read")

    print(f"reading {args.build}")
    synth_cells, synth_area, scan_area = read_synthesis(os.path.join(args.build, "synth", "stats.txt"))
    causes = collections.OrderedDict()

    def add(cause, cells, area):
        entry = causes.setdefault(cause, [0, 0.0])
        entry[0] += cells
        entry[1] += area

    add("scan swap (flops to scan flops)", 0, scan_area - synth_area)

    # Stage differences by name
    print()
    print("stage differences of the saved databases, taps and fill aside")
    for stage, cells, area, stage_causes in stage_differences(args.build, args.design, areas):
        print(f"  {stage:6s} {cells:7d} cells {area:9.1f} um2")
        for cause in sorted(stage_causes, key=lambda c: -abs(stage_causes[c][1])):
            count, cause_area = stage_causes[cause]
            print(f"    {cause:56s} {count:+7d} {cause_area:+9.1f}")

    # Utilization of the columns
    print()
    print("column utilization, taps aside")
    shares = column_utilization(args.build, args.design, ("place", "eco2"))
    for name in sorted(shares["place"]):
        print(f"  {name:8s} " + "  ".join(f"{stage} {100 * shares[stage][name]:5.1f}%" for stage in shares))

    # Steps noted by the stage scripts
    if not os.path.exists(os.path.join(args.build, "place", "growth.txt")):
        print()
        print("note: the stages wrote no growth notes, so the steps are not broken down")
        return
    last = None
    steps = []
    for stage in STAGES:
        path = os.path.join(args.build, stage, "growth.txt")
        if not os.path.exists(path):
            if stage.startswith("eco"):
                print(f"note: {path} is missing; the routed design needed no repair round there")
                continue
            sys.exit(f"FAIL: {path} is missing")
        for detail, step, cells, area in read_notes(path):
            if detail:
                cause = step.replace("added for ", "")
                if cause not in REPAIR_CAUSES:
                    sys.exit(f"FAIL: {path}: unknown repair cause {cause}")
                label = "no limit broken (margin or wire)" if cause == "margin" else f"{cause} limit"
                add(f"electrical repair: {label}", cells, area)
                steps[-1][4] -= cells
                steps[-1][5] -= area
                continue
            if last is not None and step in STEP_CAUSES:
                steps.append([stage, step, STEP_CAUSES[step], cells, cells - last[0], area - last[1]])
            elif last is not None and (cells, round(area, 1)) != (last[0], round(last[1], 1)):
                sys.exit(f"FAIL: {path}: cells changed between stages before step {step}")
            last = (cells, area)
    for stage, step, cause, cells, added, area in steps:
        if cause == "electrical repair":
            cause = "electrical repair: sizing and removal"
        add(cause, added, area)

    # Clock tree cells and tie cells of the last routed stage
    last_def = os.path.join(args.build, "eco2", f"{args.design}.def")
    kinds, ties = clock_cells(last_def, areas)
    synth_ties = count_netlist_ties(os.path.join(args.build, "synth", f"{args.design}.v"))

    total_cells = last[0]
    total_area = last[1]
    print()
    print(f"{'Cause':58s} {'cells':>7s} {'area um2':>9s}")
    print(f"{'synthesized netlist':58s} {synth_cells:7d} {synth_area:9.1f}")
    for cause, (cells, area) in causes.items():
        print(f"{cause:58s} {cells:+7d} {area:+9.1f}")
    print(f"{'after repair on the routed design':58s} {total_cells:7d} {total_area:9.1f}")
    print(f"growth: {total_cells - synth_cells:+d} cells ({100 * (total_cells / synth_cells - 1):+.1f}%), "
          f"{total_area - synth_area:+.1f} um2 ({100 * (total_area / synth_area - 1):+.1f}%); taps and fill aside")
    print()
    print("steps by stage")
    for stage, step, cause, cells, added, area in steps:
        print(f"  {stage:6s} {step:30s} {cells:7d} {added:+7d} {area:+9.1f}")
    print()
    print(f"clock network of {last_def}")
    for kind in sorted(kinds):
        print(f"  {kind:56s} {kinds[kind][0]:7d} {kinds[kind][1]:9.1f}")
    print(f"  tie cells: {ties[0]} ({ties[1]:.1f} um2), {synth_ties} in the synthesized netlist")


if __name__ == "__main__":
    main()
