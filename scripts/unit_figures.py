#!/usr/bin/env python3
"""Cells and cell area of a layout by unit, from its DEF and the cell LEFs.

Macros, fill and tap cells are counted apart. Each lane, weight bank (with
its ECC decoder) and state bank counts under its kind, the clock tree and
the spare cells under their own lines, and cells of the top level that
repair added under "top".
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

KINDS = [
    (re.compile(r"^bank\[\d+\]\.lane\[\d+\]\.u_mac_lane$"), "MAC lanes"),
    (re.compile(r"^bank\[\d+\]\.u_(weight_bank|secded_decoder)$"), "weight banks and decoders"),
    (re.compile(r"^state\[\d+\]\.u_state_bank$"), "state banks"),
]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|tree_\d+_|clock_)")
SPARE = re.compile(r"^spare_")
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_)")


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    name = name.replace("\\", "")
    if "/" not in name:
        if SPARE.match(name):
            return "spare cells"
        if CLOCK_TREE.match(name):
            return "clock tree"
        return "top (repair, ports, scan enable)"
    head = name.split("/", 1)[0]
    for pattern, kind in KINDS:
        if pattern.match(head):
            return kind
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=None)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = arguments.lef or sorted(glob.glob(os.path.join(platform, "*.lef")))
    sizes = cell_sizes(lef_files)
    print(f"unit figures: {arguments.def_file}, {len(sizes)} cell sizes")

    cells = defaultdict(int)
    area = defaultdict(float)
    apart = defaultdict(int)
    inside = False
    with open(arguments.def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            words = line.split()
            name, master = words[1], words[2]
            if master not in sizes:
                sys.exit(f"unit figures: FAIL: no LEF size for {master}")
            if PHYSICAL.match(name):
                apart["fill and tap cells"] += 1
                continue
            if master.startswith("fakeram"):
                apart[master] += 1
                continue
            unit = unit_of(name)
            width, height = sizes[master]
            cells[unit] += 1
            area[unit] += width * height

    print(f"{'unit':40s} {'cells':>7s} {'area um2':>9s}")
    for unit in sorted(cells, key=lambda key: -area[key]):
        print(f"{unit:40s} {cells[unit]:7d} {area[unit]:9.1f}")
    print(f"{'all':40s} {sum(cells.values()):7d} {sum(area.values()):9.1f}")
    for item, count in sorted(apart.items()):
        print(f"apart: {item} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
