#!/usr/bin/env python3
# Netlist view check

import argparse
import collections
import glob
import os
import re
import sys

# Cells that the netlist view leaves out: the kit's filler and decoupling
# cells (LEF class CORE SPACER) and its taps (CORE WELLTAP), and any cell
# named as one of them
PHYSICAL_CLASSES = {"CORE SPACER": "filler or decap", "CORE WELLTAP": "tap"}
PHYSICAL_NAMES = [(re.compile(r"^(FILLER|DECAP)"), "filler or decap"), (re.compile(r"^TAPCELL"), "tap")]
DEFAULT_LEFS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_classes(paths):
    """LEF class of each cell of the LEF files."""
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([\w ]+?) ;", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1) if kind else ""
    return classes


def physical_kind(cell, classes):
    if classes.get(cell) in PHYSICAL_CLASSES:
        return PHYSICAL_CLASSES[classes[cell]]
    for pattern, kind in PHYSICAL_NAMES:
        if pattern.match(cell):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that a netlist view holds no filler, decap or tap cells")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wasp_sse")
    parser.add_argument("--lef", action="append", help="cell LEF files for the cell classes; default the platform's")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(DEFAULT_LEFS))
    if not lefs:
        print(f"FAIL: no cell LEF files at {DEFAULT_LEFS}")
        return 1
    classes = read_classes(lefs)
    print(f"netlist check: {len(classes)} cells in {len(lefs)} LEF files")

    # Instances of the top module
    print(f"netlist check: reading {args.netlist}", flush=True)
    cells = collections.Counter()
    in_top = False
    found_top = False
    with open(args.netlist) as handle:
        for line in handle:
            if not in_top:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                if match and match.group(1) == args.top:
                    in_top = found_top = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                in_top = False
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if not found_top:
        print(f"FAIL: no module {args.top} in {args.netlist}")
        return 1
    if not cells:
        print(f"FAIL: no instances in module {args.top}")
        return 1
    print(f"netlist check: {sum(cells.values())} instances of {len(cells)} cells in {args.top}")

    # Cells that belong only to the layout
    failures = 0
    kinds = collections.defaultdict(list)
    for cell, count in sorted(cells.items()):
        kind = physical_kind(cell, classes)
        if kind:
            kinds[kind].append((cell, count))
    for kind in ("filler or decap", "tap"):
        found = kinds.get(kind, [])
        if found:
            failures += 1
            listed = ", ".join(f"{cell} {count}" for cell, count in found)
            print(f"FAIL: {sum(count for _, count in found)} {kind} instances ({listed})")
        else:
            print(f"  pass: no {kind} instances")
    if failures:
        print(f"netlist check: FAIL, {failures} kinds of layout-only cells in {args.netlist}")
        return 1
    print(f"netlist check: pass, {args.netlist} holds no filler, decap or tap cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
