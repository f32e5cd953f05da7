#!/usr/bin/env python3
# Netlist cell counts and areas

import argparse
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram7_2048x39.lef",
    "lef/fakeram7_256x256.lef",
]

# Scan flop that the flow swaps in for each plain flop
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_sizes():
    sizes = {}
    classes = {}
    for name in CELL_LEFS:
        text = open(os.path.join(PLATFORM, name)).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
            classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_modules(path):
    modules = {}
    current = None
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(path):
        if line.startswith("module "):
            current = re.match(r"module\s+(\S+?)\s*\(", line).group(1)
            modules[current] = []
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def flatten(modules, module, prefix, out):
    for cell, name in modules[module]:
        full = prefix + name
        if cell in modules:
            flatten(modules, cell, full + "/", out)
        else:
            out.append((full, cell))


def unit_of(name):
    first = name.split("/")[0]
    return first if "/" in name else "top"


def flavour(cell):
    for suffix, label in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return label
    return "macro"


def main():
    parser = argparse.ArgumentParser(description="cell counts and areas of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wasp_sse")
    parser.add_argument("--max-slvt", type=float, help="fail above this percentage of SLVT cells")
    args = parser.parse_args()

    sizes, classes = read_sizes()
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    cells = []
    flatten(modules, args.top, "", cells)

    totals = collections.Counter()
    areas = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    missing = set()
    for name, cell in cells:
        if cell not in sizes:
            missing.add(cell)
            continue
        label = flavour(cell)
        unit = unit_of(name)
        area = sizes[cell]
        if label == "macro":
            totals["macros"] += 1
            continue
        if classes[cell] == "CORE WELLTAP" or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        base = cell.split("_ASAP7")[0]
        scan_area = area
        if base in SCAN_TWIN:
            scan_area = sizes[SCAN_TWIN[base] + cell[len(base):]]
            totals["flops"] += 1
            units[unit]["flops"] += 1
        totals["cells"] += 1
        totals[label] += 1
        areas["cells"] += area
        areas["scan"] += scan_area
        units[unit]["cells"] += 1
        units[unit]["area"] += area
        units[unit]["scan"] += scan_area
    if missing:
        sys.exit(f"cells without a LEF size: {' '.join(sorted(missing))}")

    slvt = totals["SLVT"] / max(1, totals["cells"])
    print(f"netlist {args.netlist}")
    print(f"standard cells {totals['cells']}, flops {totals['flops']}, macros {totals['macros']}")
    print(f"cell area {areas['cells']:.1f} um2, after the scan swap {areas['scan']:.1f} um2")
    print(f"LVT {totals['LVT']}, SLVT {totals['SLVT']} ({100 * slvt:.1f}% of cells), RVT {totals['RVT']}")
    print()
    print(f"{'unit':32s} {'cells':>7s} {'flops':>6s} {'area um2':>9s} {'scan um2':>9s}")
    for unit in sorted(units):
        entry = units[unit]
        print(f"{unit:32s} {entry['cells']:7d} {entry['flops']:6d} {entry['area']:9.1f} {entry['scan']:9.1f}")

    # Vt mix against its limit
    if args.max_slvt is not None:
        if totals["cells"] == 0:
            sys.exit(f"FAIL: no standard cell in {args.netlist}")
        if 100 * slvt > args.max_slvt:
            print(f"FAIL: SLVT cells are {100 * slvt:.1f}% of the standard cells, over the limit of {args.max_slvt:g}%")
            sys.exit(1)
        print(f"pass: SLVT cells are {100 * slvt:.1f}% of the standard cells, within the limit of {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
