#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys


def net_section(text, path):
    """Span of the NETS section and its statements by net name."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    statements = {}
    order = []
    for part in re.finditer(r"^\s+- (\S+)(.*?;)[ \t]*\n", match.group(2), re.S | re.M):
        name = part.group(1).replace("\\", "")
        statements[name] = part.group(0)
        order.append(name)
    if len(statements) != int(match.group(1)):
        raise SystemExit(f"{path}: NETS gives {match.group(1)} nets, {len(statements)} read")
    return match, statements, order


def pins(statement):
    """Pins of a net statement, before its first option."""
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description="Put the routed nets of a scratch DEF into a DEF that holds them unrouted")
    parser.add_argument("base", help="DEF with every other net routed")
    parser.add_argument("routed", help="scratch DEF whose NETS section holds the routed nets alone")
    parser.add_argument("--nets", required=True, help="list of the nets to splice, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}

    base_match, base_nets, base_order = net_section(base, args.base)
    # Held nets keep their pins in the scratch DEF's NETS section, with their
    # wiring under SPECIALNETS, so only nets with wiring there were routed
    _, routed_nets, _ = net_section(routed, args.routed)
    routed_nets = {name: statement for name, statement in routed_nets.items() if "ROUTED" in statement}
    failures = []
    # A net left with one pin (a used spare's tie) needs no wire
    present = {name for name in wanted if name in base_nets and len(pins(base_nets[name])) > 1}
    single = {name for name in wanted if name in base_nets} - present
    for name in sorted(single):
        if "ROUTED" in base_nets[name]:
            failures.append(f"net {name} has one pin but keeps its wire")
    if set(routed_nets) != present:
        extra = sorted(set(routed_nets) - present)
        missing = sorted(present - set(routed_nets))
        failures.append(f"the routed DEF holds other nets than the list: extra {extra[:5]}, missing {missing[:5]}")
    for name in sorted(present & set(routed_nets)):
        if pins(base_nets[name]) != pins(routed_nets[name]):
            failures.append(f"net {name} has other pins in the routed DEF")
        if "ROUTED" in base_nets[name]:
            failures.append(f"net {name} is routed in the base DEF already")
        if "ROUTED" not in routed_nets[name]:
            failures.append(f"net {name} has no wiring in the routed DEF")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1

    body = "".join(routed_nets[name] if name in present else base_nets[name] for name in base_order)
    header = f"NETS {len(base_order)} ;\n"
    text = base[:base_match.start()] + header + body + base[base_match.start(2) + len(base_match.group(2)):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"splice: {len(present)} routed nets put into {args.output}, {len(single)} nets of one pin left without wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
