#!/usr/bin/env python3
# Spare cell check and list

import argparse
import collections
import csv
import glob
import os
import re
import sys

SPARE_PREFIX = "spare_"
TIE_MASTERS = ("TIELO", "TIEHI")
FLOP_MASTERS = ("SDF",)
CLOCK_PASSING = ("BUF", "INV", "CKINV", "HB")

# Every cluster holds at least one cell of each of these kinds
# Clusters of the physical plan (section Spare cells): 24 control clusters
# with a spare clock gate, 20 plain ones
CLUSTER_MIX = ("SDFH", "INV", "NAND2", "NOR2", "AND3", "AND4", "AO21", "OA21", "AO22", "OA22", "AO32", "OA33", "XOR2", "BUF", "TIELO", "TIEHI")
DEFAULT_LEFS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef")


def read_pins(paths):
    """Signal pins of each LEF macro, by direction, and its area in um2."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            area = float(size.group(1)) * float(size.group(2)) if size else 0.0
            pins = {"INPUT": set(), "OUTPUT": set()}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) in pins:
                    pins[direction.group(1)].add(pin.group(1))
            macros[match.group(1)] = {"pins": pins, "area": area}
    return macros


def statements(text, section):
    """Statements of a DEF section, each from its dash to its semicolon."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    """Components with master, status and place, and the pins of each net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    components = {}
    found = statements(text, "COMPONENTS")
    if found is None:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for statement in found:
        fields = statement.split()
        name, master = fields[1], fields[2]
        status, x, y, orient = "UNPLACED", None, None, ""
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            status = place.group(1)
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            orient = place.group(4)
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    nets = {}
    clock_nets = set()
    found = statements(text, "NETS")
    if found is None:
        raise SystemExit(f"{path}: no NETS section")
    for statement in found:
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.search(r"\+\s+USE\s+CLOCK", statement):
            clock_nets.add(name)
    return components, nets, clock_nets


def cluster_of(name):
    """Cluster of a spare: its name without the prefix, the cell and a tie's suffix."""
    base = name[len(SPARE_PREFIX):]
    if base.endswith("_tie"):
        base = base[:-len("_tie")]
    return base.rsplit("_", 1)[0]


def clock_source(net, nets, components, macros, net_of_pin):
    """Port that drives a clock net through buffers, or what stops the walk."""
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or (inst in components and pin in macros.get(components[inst]["master"], {"pins": {"OUTPUT": set()}})["pins"]["OUTPUT"])]
        if not drivers:
            return None, f"{net} has no driver"
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, ""
        master = components[inst]["master"]
        if not master.startswith(CLOCK_PASSING):
            return None, f"{net} is driven by {inst} ({master})"
        net = net_of_pin.get((inst, "A"))
        if net is None:
            return None, f"{inst} has no input net"
    return None, "the walk found no port"


def read_used(path):
    """Used spares of a metal-only change, with their new functions."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "instance" not in rows[0] or "function" not in rows[0]:
        raise SystemExit(f"{path}: no instance and function columns")
    return {row["instance"]: row["function"] for row in rows}


def check_used(name, component, pins, nets, net_of_pin, components):
    """Failures of a used spare: every input on a signal, its output
    loaded, and its own tie cell with an open output."""
    failures = []
    for pin in sorted(pins["INPUT"]):
        net = net_of_pin.get((name, pin))
        if net is None:
            failures.append(f"{name}/{pin}: used spare with an open input")
            continue
        ties = [inst for inst, other in nets[net] if inst in components and components[inst]["master"].startswith(TIE_MASTERS)]
        if ties:
            failures.append(f"{name}/{pin}: used spare with an input still on tie {ties[0]}")
    for pin in sorted(pins["OUTPUT"]):
        net = net_of_pin.get((name, pin))
        if net is None or len(nets[net]) < 2:
            failures.append(f"{name}/{pin}: used spare with no load")
    tie = name + "_tie"
    if tie in components:
        for (inst, pin), net in net_of_pin.items():
            if inst == tie and len(nets[net]) > 1:
                failures.append(f"{tie}/{pin}: tie of a used spare still drives {net}")
    return failures


def check(components, nets, clock_nets, macros, used=None):
    """Failures of the spare rules, and the spare cells in order."""
    used = used or {}
    failures = []
    spares = sorted(name for name in components if name.startswith(SPARE_PREFIX))
    if not spares:
        failures.append("no spare cell in the layout")
        return failures, spares

    net_of_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net

    for name in spares:
        component = components[name]
        master = component["master"]
        if master not in macros:
            failures.append(f"{name}: master {master} not in the cell LEFs")
            continue
        if component["status"] != "FIXED":
            failures.append(f"{name}: {component['status'].lower()}, not fixed")
        pins = macros[master]["pins"]
        is_tie = master.startswith(TIE_MASTERS)
        if name in used:
            failures.extend(check_used(name, component, pins, nets, net_of_pin, components))
            continue
        if is_tie and name.endswith("_tie") and name[:-len("_tie")] in used:
            continue
        for pin in sorted(pins["INPUT"]):
            net = net_of_pin.get((name, pin))
            if net is None:
                failures.append(f"{name}/{pin}: input on no net")
                continue
            if master.startswith(FLOP_MASTERS) and pin == "CLK":
                port, reason = clock_source(net, nets, components, macros, net_of_pin)
                if net not in clock_nets:
                    failures.append(f"{name}/{pin}: clock on {net}, which is no clock net")
                elif port is None:
                    failures.append(f"{name}/{pin}: clock on {net}, not a free clock: {reason}")
                continue
            drivers = [inst for inst, other in nets[net] if inst in components and components[inst]["master"].startswith(TIE_MASTERS)]
            if not drivers:
                failures.append(f"{name}/{pin}: input on {net}, which no tie cell drives")
            elif any(not inst.startswith(SPARE_PREFIX) or cluster_of(inst) != cluster_of(name) for inst in drivers):
                failures.append(f"{name}/{pin}: input tied by {drivers[0]}, not a tie of its cluster")
            elif len({inst for inst, other in nets[net]} - set(drivers)) > 1:
                failures.append(f"{name}/{pin}: tie net {net} reaches more than one cell")
        if is_tie:
            continue
        for pin in sorted(pins["OUTPUT"]):
            net = net_of_pin.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                loads = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                failures.append(f"{name}/{pin}: output drives {', '.join(loads[:3])}")
    for name in sorted(set(used) - set(spares)):
        failures.append(f"{name}: on the list of used spares, but no spare in the layout")
    for cluster in sorted({cluster_of(name) for name in spares}):
        kinds = {components[name]["master"].split("x")[0] for name in spares if cluster_of(name) == cluster}
        missing = [kind for kind in CLUSTER_MIX if not any(found.startswith(kind) for found in kinds)]
        if missing:
            failures.append(f"cluster {cluster}: no {', '.join(missing)}")
    return failures, spares


def main():
    parser = argparse.ArgumentParser(description="Check and list the spare cells of a layout")
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's)")
    parser.add_argument("--list", help="write the spare list (CSV) here")
    parser.add_argument("--used", help="spares that a metal-only change uses (CSV with instance and function)")
    parser.add_argument("--clusters", type=int, default=44, help="clusters of the plan")
    parser.add_argument("--gate-clusters", type=int, default=24, help="clusters of the plan with a clock gate")
    args = parser.parse_args()
    plan_clusters = {"all": args.clusters, "with a clock gate": args.gate_clusters}

    lefs = args.lef or sorted(glob.glob(DEFAULT_LEFS))
    if not lefs:
        raise SystemExit(f"no cell LEF found at {DEFAULT_LEFS}")
    macros = read_pins(lefs)
    print(f"spare check: reading {args.def_file}")
    components, nets, clock_nets = read_def(args.def_file)
    used = read_used(args.used) if args.used else {}
    if used:
        print(f"spare check: {len(used)} spares in use, from {args.used}")
    failures, spares = check(components, nets, clock_nets, macros, used)

    clusters = collections.Counter(cluster_of(name) for name in spares)
    gated = {cluster_of(name) for name in spares if components[name]["master"].startswith("ICG")}
    for kind, count in (("all", len(clusters)), ("with a clock gate", len(gated))):
        if count != plan_clusters[kind]:
            failures.append(f"{count} spare clusters {kind}, where the plan has {plan_clusters[kind]}")
    masters = collections.Counter(components[name]["master"] for name in spares)
    area = sum(macros.get(components[name]["master"], {"area": 0.0})["area"] for name in spares)
    print(f"spare check: {len(spares)} spare cells in {len(clusters)} clusters, {area:.2f} um2")
    for master, count in sorted(masters.items()):
        print(f"  {master:28s} {count:5d}")

    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "master", "cluster", "x_um", "y_um", "orientation", "status", "function"])
            for name in spares:
                component = components[name]
                writer.writerow([name, component["master"], cluster_of(name), f"{component['x']:.3f}", f"{component['y']:.3f}", component["orient"], component["status"], used.get(name, "")])
        print(f"spare check: wrote the list to {args.list}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"spare check: {len(failures)} failures")
        return 1
    print(f"spare check: the plan's {args.clusters} clusters, {args.gate_clusters} of them with a clock gate; every spare is fixed, every unused input is on a tie of its own or a free clock, every cluster holds the mix and no unused output has a load")
    if used:
        print("spare check: every used spare is on the list, with every input on a signal, its output loaded and its tie open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
