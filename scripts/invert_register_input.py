#!/usr/bin/env python3
"""Register input inverter for a failing netlist case

Writes a copy of a hierarchical netlist in which one register of one
instance takes its data input through an added inverter, so that exactly
that register bit holds the complement of its function.
"""

import argparse
import re
import sys

INVERTER = "INVx1_ASAP7_75t_L"


def module_span(lines, name):
    header = re.compile(r"^module\s+" + re.escape(name) + r"\s*\(")
    for start, line in enumerate(lines):
        if header.match(line):
            for end in range(start, len(lines)):
                if lines[end].startswith("endmodule"):
                    return start, end
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="instance in the top module, such as bank[2].lane[1].u_mac_lane")
    parser.add_argument("--register", required=True, help="register cell of that instance, such as product[9]")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.read().splitlines()

    # Find the module of the instance, which must have no other instance
    top = module_span(lines, arguments.top)
    if top is None:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    instance = re.compile(r"^\s+(\S+)\s+\\?" + re.escape(arguments.instance) + r"\s+\($")
    modules = [match.group(1) for match in map(instance.match, lines[top[0]:top[1]]) if match]
    if len(modules) != 1:
        sys.exit(f"{len(modules)} instances named {arguments.instance} in {arguments.top}")
    module = modules[0]
    uses = sum(1 for line in lines if re.match(r"^\s+" + re.escape(module) + r"\s+\S+\s+\($", line))
    if uses != 1:
        sys.exit(f"module {module} has {uses} instances, so the fault would not stay in {arguments.instance}")

    # Find the register cell and its data net
    fault = "fault_" + re.sub(r"\W+", "_", arguments.register).strip("_")
    start, end = module_span(lines, module)
    cell = re.compile(r"^\s+(DFF\S+)\s+\\" + re.escape(arguments.register) + r"(\$\S*)?\s+\($")
    starts = [index for index in range(start, end) if cell.match(lines[index])]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} register cells named {arguments.register} in {module}")
    data = None
    for index in range(starts[0], end):
        match = re.match(r"^(\s+)\.D\((\S+)\)(,?)$", lines[index])
        if match:
            data = match.group(2)
            lines[index] = f"{match.group(1)}.D({fault}){match.group(3)}"
            break
        if lines[index].strip() == ");":
            break
    if data is None:
        sys.exit(f"no data pin on {arguments.register} in {module}")

    # Insert the inverter after the module's last net declaration
    last_wire = max(index for index in range(start, end) if lines[index].startswith("  wire ") or lines[index].startswith("  output ") or lines[index].startswith("  input "))
    lines[last_wire + 1:last_wire + 1] = [
        f"  wire {fault};",
        f"  {INVERTER} {fault}_inverter (",
        f"    .A({data}),",
        f"    .Y({fault})",
        "  );",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"inverted the data input of {arguments.instance}.{arguments.register} (module {module}, net {data}) in {arguments.out}")


if __name__ == "__main__":
    main()
