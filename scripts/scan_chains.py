#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def read_tokens(text):
    tokens = []
    for match in TOKEN.finditer(text):
        value = match.group(0)
        if value.startswith("//") or value.startswith("/*"):
            continue
        tokens.append((value, match.start(), match.end()))
    return tokens


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(tokens, position, ends=(")",)):
    """Read one expression up to the token that ends it.

    Return the list of single-bit net names (None for a constant) and the
    position of that token.
    """
    bits = []
    depth = 0
    while True:
        value = tokens[position][0]
        if value in ends and depth == 0:
            return bits, position
        if value == "{":
            depth += 1
        elif value == "}":
            depth -= 1
        elif value == ",":
            pass
        elif value[0].isdigit():
            bits.append(None)
        else:
            name = plain_name(value)
            if tokens[position + 1][0] == "[":
                index = tokens[position + 2][0]
                if tokens[position + 3][0] != "]":
                    raise ValueError(f"part select on {name} is not supported")
                name = f"{name}[{index}]"
                position += 3
            bits.append(name)
        position += 1


def read_netlist(path, top):
    text = open(path).read()
    tokens = read_tokens(text)
    instances = {}
    assigns = []
    declarations = {}
    position = 0

    # Find the top module
    while position < len(tokens):
        if tokens[position][0] == "module" and plain_name(tokens[position + 1][0]) == top:
            break
        position += 1
    else:
        raise ValueError(f"module {top} not found in {path}")
    while tokens[position][0] != ";":
        position += 1
    position += 1

    # Read its statements
    while tokens[position][0] != "endmodule":
        head = tokens[position][0]
        if head in DECLARATIONS:
            width = None
            position += 1
            if tokens[position][0] == "[":
                width = (int(tokens[position + 1][0]), int(tokens[position + 3][0]))
                position += 5
            while tokens[position][0] != ";":
                if tokens[position][0] != ",":
                    declarations.setdefault(head, []).append((plain_name(tokens[position][0]), width))
                position += 1
            position += 1
            continue
        if head == "assign":
            left, position = read_expression(tokens, position + 1, ("=",))
            right, position = read_expression(tokens, position + 1, (";",))
            if len(left) != len(right):
                raise ValueError(f"assign to {left[0]} has {len(left)} bits on the left and {len(right)} on the right")
            assigns.extend(zip(left, right))
            position += 1
            continue

        # Instance: cell, optional parameters, name and connections
        cell = head
        position += 1
        if tokens[position][0] == "#":
            depth = 0
            while True:
                position += 1
                if tokens[position][0] == "(":
                    depth += 1
                elif tokens[position][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = plain_name(tokens[position][0])
        position += 1
        if tokens[position][0] != "(":
            raise ValueError(f"unexpected text after instance {name}")
        instance = Instance(cell, name)
        position += 1
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] != ".":
                raise ValueError(f"instance {name} has a connection by order")
            pin = tokens[position + 1][0]
            if tokens[position + 2][0] != "(":
                raise ValueError(f"instance {name} pin {pin} has no parenthesis")
            bits, close = read_expression(tokens, position + 3)
            instance.pins[pin] = bits
            instance.spans[pin] = (tokens[position + 3][1], tokens[close][1])
            position = close + 1
        position += 1
        if tokens[position][0] != ";":
            raise ValueError(f"instance {name} does not end with a semicolon")
        instances[name] = instance
        position += 1
    return text, instances, declarations, assigns


def port_bits(declarations, direction, name):
    for port, width in declarations.get(direction, []):
        if port != name:
            continue
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    raise ValueError(f"port {name} not found")


def net_sinks(instances, assigns):
    sinks = {}
    for instance in instances.values():
        for pin, bits in instance.pins.items():
            if len(bits) == 1 and bits[0] is not None:
                sinks.setdefault(bits[0], []).append((instance, pin))
    for left, right in assigns:
        if left is not None and right is not None:
            sinks.setdefault(right, []).append((None, left))
    return sinks


def next_stops(net, sinks, outputs):
    """Scan inputs and output ports that a net reaches through buffers and
    inverters, each with the number of inverters on the way."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            stops.append(("port", current, inverters))
        for instance, pin in sinks.get(current, []):
            if instance is None:
                pending.append((pin, inverters))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                stops.append(("flop", instance, inverters))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins.get("Y", [None])[0]
                if output is not None:
                    pending.append((output, inverters + (1 if INVERTER.match(instance.cell) else 0)))
    return stops


def flop_output(instance):
    for pin, inverts in (("QN", 1), ("Q", 0)):
        bits = instance.pins.get(pin)
        if bits and bits[0] is not None:
            return bits[0], inverts
    return None, 0


def trace_chains(instances, declarations, assigns, count):
    sinks = net_sinks(instances, assigns)
    scan_in = port_bits(declarations, "input", "scan_in")
    scan_out = port_bits(declarations, "output", "scan_out")
    outputs = set(scan_out)
    chains = []
    errors = []
    for chain in range(count):
        flops = []
        names = set()
        inversions = 0
        net = scan_in[chain]
        end = None
        while True:
            stops = next_stops(net, sinks, outputs)
            if len(stops) != 1:
                described = ", ".join(f"{kind} {stop if kind == 'port' else stop.name}" for kind, stop, _ in stops) or "nothing"
                errors.append(f"chain {chain}: net {net} after {len(flops)} flops reaches {described}")
                break
            kind, stop, inverters = stops[0]
            inversions += inverters
            if kind == "port":
                end = stop
                break
            if stop.name in names:
                errors.append(f"chain {chain}: loop at {stop.name}")
                break
            flops.append(stop)
            names.add(stop.name)
            net, inverts = flop_output(stop)
            inversions += inverts
            if net is None:
                errors.append(f"chain {chain}: flop {stop.name} has no output net")
                break
        if end is not None and end != scan_out[chain]:
            errors.append(f"chain {chain}: ends at {end}, not at {scan_out[chain]}")
        chains.append({
            "chain": chain,
            "length": len(flops),
            "inverts": inversions % 2,
            "first": flops[0].name if flops else "",
            "last": flops[-1].name if flops else "",
            "flops": [flop.name for flop in flops],
        })

    # Every scan flop on exactly one chain
    on_chains = {}
    for entry in chains:
        for name in entry["flops"]:
            on_chains[name] = on_chains.get(name, 0) + 1
    # Spare flops stay off the chains; the spare check holds them
    scan_flops = [instance.name for instance in instances.values() if SCAN_FLOP.match(instance.cell) and not instance.name.startswith("spare_")]
    missing = [name for name in scan_flops if name not in on_chains]
    repeated = [name for name, times in on_chains.items() if times > 1]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if repeated:
        errors.append(f"{len(repeated)} scan flops are on more than one chain, such as {repeated[0]}")
    return chains, len(scan_flops), errors


def write_include(path, netlist, chains):
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inverts = ", ".join(str(entry["inverts"]) for entry in chains)
    with open(path, "w") as out:
        out.write(f"// Scan chains of {netlist}, written by scripts/scan_chains.py\n")
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


def write_cut(path, text, instances, chains, chain):
    """Copy the netlist with one scan link of a chain cut: the middle flop
    takes its scan input from the net before its predecessor, which leaves
    the predecessor off the chain."""
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        raise ValueError(f"chain {chain} is too short to cut")
    middle = instances[flops[len(flops) // 2]]
    previous = instances[flops[len(flops) // 2 - 1]]
    start, end = previous.spans["SI"]
    bypass = text[start:end]
    start, end = middle.spans["SI"]
    with open(path, "w") as out:
        out.write(text[:start] + bypass + text[end:])
    return middle.name, previous.name


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wasp_sse")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", help="SystemVerilog include with the lengths and inversions")
    parser.add_argument("--json", help="chains with their flops, in order")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with one link of CHAIN cut")
    parser.add_argument("--cut-netlist", help="path of that copy")
    args = parser.parse_args()

    # Read the netlist
    print(f"scan chains: reading {args.netlist}", flush=True)
    try:
        text, instances, declarations, assigns = read_netlist(args.netlist, args.top)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan chains: ERROR cannot read {args.netlist}: {error}")
        return 1
    print(f"scan chains: {len(instances)} instances", flush=True)

    # Trace each chain from its input port
    chains, flop_count, errors = trace_chains(instances, declarations, assigns, args.chains)
    print(f"{'chain':>5} {'length':>6} {'inverts':>7}  first flop / last flop")
    for entry in chains:
        print(f"{entry['chain']:>5} {entry['length']:>6} {entry['inverts']:>7}  {entry['first']} / {entry['last']}")
    total = sum(entry["length"] for entry in chains)
    print(f"scan chains: {total} of {flop_count} scan flops on {len(chains)} chains")
    for error in errors:
        print(f"scan chains: ERROR {error}")
    if errors:
        return 1

    # Write the results
    if args.include:
        write_include(args.include, args.netlist, chains)
        print(f"scan chains: wrote {args.include}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(chains, out, indent=1)
        print(f"scan chains: wrote {args.json}")
    if args.cut is not None:
        if not args.cut_netlist:
            parser.error("--cut needs --cut-netlist")
        middle, skipped = write_cut(args.cut_netlist, text, instances, chains, args.cut)
        print(f"scan chains: wrote {args.cut_netlist} with chain {args.cut} cut, {middle} bypassing {skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
