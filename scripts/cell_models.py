#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", re.M)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.S | re.M)
MODEL_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
KIT_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"\baltos_(dff|latch)\w*\s*\(")


def used_cells(netlist):
    text = open(netlist).read()
    return {match.group(1) for match in CELL.finditer(text)} - {"module", "input", "output", "wire", "assign"}


def kit_blocks(kit):
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(kit, "*.v"))):
        for match in BLOCK.finditer(open(path).read()):
            kind, name = match.group(1), match.group(2)
            (modules if kind == "module" else primitives)[name] = match.group(0)
    return modules, primitives


def delay_outputs(text, delay):
    """Give the gates that drive a sequential cell's outputs a delay.

    The simulation has no timing, so without it a flop behind a clock gate
    or a clock buffer samples its neighbour's new value in the same time
    step.
    """
    outputs = set()
    for match in re.finditer(r"^\s*output\s+([^;]+);", text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))

    def add_delay(match):
        if match.group(3) in outputs:
            return f"{match.group(1)}{match.group(2)} #({delay}) ({match.group(3)},"
        return match.group(0)

    return re.sub(r"^(\s*)(buf|not)\s*\(\s*(\w+)\s*,", add_delay, text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the cell models that a netlist uses")
    parser.add_argument("netlist")
    parser.add_argument("kit", help="folder of the kit's Verilog cell models")
    parser.add_argument("output")
    parser.add_argument("--provided", nargs="*", default=[], help="model files of the project, whose modules are not taken from the kit")
    parser.add_argument("--clock-to-output", default="0.05", help="delay of sequential outputs in ns")
    args = parser.parse_args()

    # Cells of the netlist and models already at hand
    if not os.path.isfile(args.netlist):
        print(f"cell models: ERROR no netlist {args.netlist}")
        return 1
    cells = used_cells(args.netlist)
    provided = set()
    for path in args.provided:
        provided.update(MODEL_NAME.findall(open(path).read()))
    modules, primitives = kit_blocks(args.kit)
    print(f"cell models: {len(cells)} cell types in {args.netlist}, {len(modules)} models in the kit", flush=True)

    # Take each cell from the kit under the netlist's name
    blocks = []
    missing = []
    sequential = 0
    for cell in sorted(cells - provided):
        match = NETLIST_SUFFIX.match(cell)
        kit_name = match.group(1) + KIT_SUFFIX if match else None
        if kit_name not in modules:
            missing.append(cell)
            continue
        text = re.sub(rf"\b{kit_name}\b", cell, modules[kit_name])
        if SEQUENTIAL.search(text):
            text = delay_outputs(text, args.clock_to_output)
            sequential += 1
        blocks.append(text)
    if missing:
        print(f"cell models: ERROR no model for {', '.join(missing)}")
        return 1

    # Write the primitives and the cells
    with open(args.output, "w") as out:
        out.write(f"// Cell models of {args.netlist}, written by scripts/cell_models.py from {args.kit}\n")
        out.write("`timescale 1ns/10ps\n\n")
        for name in sorted(primitives):
            out.write(primitives[name] + "\n\n")
        for text in blocks:
            out.write(text + "\n\n")
    print(f"cell models: wrote {len(blocks)} models, {sequential} sequential, to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
