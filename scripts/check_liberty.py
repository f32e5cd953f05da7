#!/usr/bin/env python3
# Timing model check

import argparse
import re
import sys

# Agreement between the model and the netlist view: 1% of the block's own
# delay on the path, or 2 ps, whichever is larger
SHARE = 0.01
FLOOR_PS = 2.0


def read_ports(path, top):
    """Port declarations of the top module, in order, as (kind, range, name)."""
    declarations = []
    with open(path) as handle:
        in_top = False
        for line in handle:
            if not in_top:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                in_top = bool(match and match.group(1) == top)
                continue
            match = re.match(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif re.match(r"^\s*(wire|reg|endmodule)\b", line):
                break
    return declarations


def write_wrapper(args):
    declarations = read_ports(args.netlist, args.top)
    if not declarations:
        print(f"FAIL: no ports of {args.top} in {args.netlist}")
        return 1
    names = [name for _, _, name in declarations]
    lines = [f"module {args.top}_wrapper ({', '.join(names)});"]
    for kind, width, name in declarations:
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines.append(f"  {args.top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty check: wrapper of {len(names)} ports in {args.output}")
    return 0


def read_paths(path):
    """Worst path through each port, keyed by (point, direction, port, delay)."""
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and fields[4] == "none":
                paths[tuple(fields[:4])] = None
            elif len(fields) == 9 and fields[1] in ("from", "to") and fields[3] in ("max", "min"):
                try:
                    slack, first, last = (float(value) for value in fields[4:7])
                except ValueError:
                    raise ValueError(f"cannot read line {number} of {path}: {line.strip()}")
                paths[tuple(fields[:4])] = {"slack": slack, "first": first, "last": last,
                                            "startpoint": fields[7], "endpoint": fields[8]}
            else:
                raise ValueError(f"cannot read line {number} of {path}: {line.strip()}")
    if not paths:
        raise ValueError(f"no paths in {path}")
    return paths


def own_delay(path, direction):
    """The block's own share of a path: from the input port, or from the clock edge to the output."""
    if direction == "from":
        return path["last"] - path["first"]
    return path["last"]


def compare(args):
    try:
        block = read_paths(args.block)
        model = read_paths(args.model)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failures = 0
    compared = 0
    unconnected = []
    print(f"liberty check: {len(block)} port paths, block {args.block}, model {args.model}")
    print(f"{'path':<36} {'point':<6} {'delay':<5} {'block ps':>9} {'model ps':>9} {'diff ps':>8} {'allowed':>8}  endpoint or startpoint in the block")
    for key in block:
        point, direction, port, delay = key
        name = f"{port} {'into its register' if direction == 'from' else 'from its register'}"
        label = f"{port} {delay} {point}"
        block_check = block[key]
        if key not in model:
            print(f"FAIL: {label}: the model's side did not time the port")
            failures += 1
            continue
        model_check = model[key]
        if block_check is None and model_check is None:
            unconnected.append(label)
            continue
        if block_check is None:
            print(f"FAIL: {label}: the Liberty model has a timing check {direction} the port, the netlist view has no path")
            failures += 1
            continue
        if model_check is None:
            print(f"FAIL: {label}: the Liberty model has no timing check {direction} the port")
            failures += 1
            continue
        compared += 1
        block_slack = block_check["slack"]
        model_slack = model_check["slack"]
        allowed = max(FLOOR_PS, SHARE * abs(own_delay(block_check, direction)))
        difference = model_slack - block_slack
        inside = block_check["endpoint"] if direction == "from" else block_check["startpoint"]
        line = f"{name:<36} {point:<6} {delay:<5} {block_slack:9.2f} {model_slack:9.2f} {difference:8.2f} {allowed:8.2f}  {inside}"
        if abs(difference) > allowed:
            print(f"FAIL: {line}")
            print(f"FAIL: {label}: the model's slack is {difference:+.2f} ps off the block's")
            failures += 1
        else:
            print(f"      {line}")
    for point, direction, port, delay in sorted(set(model) - set(block)):
        print(f"FAIL: {port} {delay} {point}: timed in the model but not in the netlist view")
        failures += 1
    if unconnected:
        print(f"liberty check: {len(unconnected)} port paths exist in neither the block nor the model: {', '.join(unconnected)}")
    if not compared:
        print("liberty check: FAIL, no port path was timed on both sides")
        return 1
    if failures:
        print(f"liberty check: FAIL, {failures} of {len(block)} paths disagree or are missing")
        return 1
    print(f"liberty check: pass, {compared} paths within {100 * SHARE:.0f}% or {FLOOR_PS:.0f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare port paths timed through the timing model and through the netlist view")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that instantiates the block as one cell")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    wrapper.add_argument("--top", default="wasp_sse")
    paths = commands.add_parser("compare", help="compare the slack of each port path")
    paths.add_argument("block")
    paths.add_argument("model")
    args = parser.parse_args()
    if args.command == "wrapper":
        return write_wrapper(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
