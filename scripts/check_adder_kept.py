#!/usr/bin/env python3
"""Lane adder check: every MAC lane of a synthesized netlist keeps its adder.

The lane adder (rtl/mac_lane_adder.sv) must stay a module of its own, so
that its carry-selected form survives synthesis. The check reads the
hierarchical netlist and fails unless each lane module instantiates one
adder module with the ports accumulator, product and sum, and the netlist
holds exactly the given number of lanes.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*)")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\S+)\s*\($")
ADDER_PORTS = {"accumulator", "product", "sum"}


def base_name(module):
    return module.split("$", 1)[0]


def read_netlist(path):
    modules = {}
    current = None
    header = ""
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = {"ports": set(), "instances": [], "header": match.group(2)}
                header = match.group(2)
                continue
            if current is None:
                continue
            if header is not None and ";" not in header:
                header += line
                modules[current]["header"] = header
            if line.startswith("endmodule"):
                current = None
                header = ""
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                modules[current]["instances"].append((match.group(1), match.group(2)))
    for module in modules.values():
        text = module["header"].split(")", 1)[0]
        module["ports"] = {port.strip() for port in text.split(",") if port.strip()}
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lanes", type=int, required=True)
    arguments = parser.parse_args()

    print(f"adder check: reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    failures = []

    # Count the lanes and their adders
    lanes = [name for name in modules if base_name(name) == "mac_lane"]
    adders = [name for name in modules if base_name(name) == "mac_lane_adder"]
    print(f"adder check: {len(lanes)} lane modules, {len(adders)} adder modules")
    if len(lanes) != arguments.lanes:
        failures.append(f"{len(lanes)} lane modules, expected {arguments.lanes}")

    # Check that each lane instantiates one whole adder
    for lane in sorted(lanes):
        kept = [(cell, name) for cell, name in modules[lane]["instances"] if base_name(cell) == "mac_lane_adder"]
        if len(kept) != 1:
            failures.append(f"{lane} instantiates {len(kept)} adder modules, expected 1")
            continue
        cell = kept[0][0]
        if cell not in modules:
            failures.append(f"{lane} instantiates {cell}, which the netlist does not define")
            continue
        if modules[cell]["ports"] != ADDER_PORTS:
            failures.append(f"{cell} has the ports {sorted(modules[cell]['ports'])}")
        if not modules[cell]["instances"]:
            failures.append(f"{cell} holds no cell")

    for failure in failures:
        print(f"adder check: FAIL: {failure}")
    if failures:
        print("adder check: FAIL")
        return 1
    print(f"adder check: PASS, {len(lanes)} lanes each keep their adder module")
    return 0


if __name__ == "__main__":
    sys.exit(main())
