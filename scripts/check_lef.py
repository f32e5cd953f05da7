#!/usr/bin/env python3
# Abstract check

import argparse
import fnmatch
import re
import sys

import klayout.db as db

# Layers of the plan: signals on M1 to M7 with bands on M7, supply on M8
# and M9, supply pins on M9
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BAND_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# A port whose place is the middle of a column lies within this distance
# of it, in microns
MIDDLE_REACH_UM = 1.0

# The plan calls the APB ports by their group, whose names all begin with p
GROUP_NAMES = {"APB": "p*"}


class Report:
    def __init__(self):
        self.failures = 0

    def section(self, title):
        print(title, flush=True)

    def check(self, condition, passed, failed):
        if condition:
            print(f"  pass: {passed}")
        else:
            self.fail(failed)
        return condition

    def fail(self, message):
        print(f"  FAIL: {message}")
        self.failures += 1


# Plan document

def plan_section(text, title):
    """Body of the section with this title, up to the next heading."""
    lines = text.split("\n")
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.match(r"^[-=~^]{3,}\s*$", lines[index + 1]):
            body = []
            for line in lines[index + 2:]:
                if body and re.match(r"^[-=~^]{3,}\s*$", line) and body[-1].strip():
                    body.pop()
                    break
                body.append(line)
            return "\n".join(body)
    raise ValueError(f"no section '{title}'")


def list_table(section):
    """Rows of the first list-table of a section, each a list of cell texts."""
    rows = []
    started = False
    for line in section.split("\n"):
        if line.strip().startswith(".. list-table::"):
            if started:
                break
            started = True
            continue
        if not started:
            continue
        row = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            if re.match(r"^\S", line):
                break
            rows[-1][-1] += " " + line.strip()
    if not rows:
        raise ValueError("no list-table")
    return rows


def span(text):
    """The two numbers of 'A to B'."""
    match = re.search(r"(-?\d+(?:\.\d+)?) to (-?\d+(?:\.\d+)?)", text)
    if not match:
        raise ValueError(f"no 'A to B' in '{text}'")
    return float(match.group(1)), float(match.group(2))


def read_plan(path):
    with open(path) as handle:
        text = handle.read()
    plan = {}

    # Die
    rows = list_table(plan_section(text, "Outline"))
    die = [row for row in rows if row[0] == "Die"]
    match = re.match(r"([\d.]+) x ([\d.]+) um", die[0][1]) if die else None
    if not match:
        raise ValueError("no die size in the Outline table")
    plan["die"] = (float(match.group(1)), float(match.group(2)))

    # Columns
    plan["columns"] = {}
    for row in list_table(plan_section(text, "Columns"))[1:]:
        plan["columns"][row[0]] = span(row[1])

    # Reserved bands
    plan["bands"] = []
    for row in list_table(plan_section(text, "Reserved M7 bands"))[1:]:
        if row[0] == "Total":
            continue
        plan["bands"].append((row[0], *span(row[1])))
    if not plan["bands"]:
        raise ValueError("no bands in the Reserved M7 bands table")

    # Pins: ports, edge, layer and place
    plan["pins"] = []
    rows = list_table(plan_section(text, "Pins"))
    if [cell.lower() for cell in rows[0][:3]] != ["ports", "edge", "layer"]:
        raise ValueError(f"unexpected Pins table header {rows[0]}")
    for row in rows[1:]:
        patterns = re.findall(r"``([^`]+)``", row[0])
        for word, pattern in GROUP_NAMES.items():
            if re.search(rf"\b{word}\b", row[0]):
                patterns.append(pattern)
        if not patterns or len(row) < 4:
            raise ValueError(f"cannot read the Pins row {row}")
        plan["pins"].append({"patterns": patterns, "edge": row[1].lower(), "layer": row[2], "place": row[3]})
    return plan


# Abstract

def read_lef(path, report):
    """Pins and obstructions of the one macro of a LEF abstract."""
    macro = {"pins": {}, "obs": {}, "size": None, "class": None, "units": None, "origin": (0.0, 0.0)}
    state = ["top"]
    pin = None
    layer = None
    number_pattern = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
    rect = re.compile(rf"^RECT\s+(?:MASK \d+\s+)?({number_pattern})\s+({number_pattern})\s+({number_pattern})\s+({number_pattern})\s*;$")
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = state[-1]
        known = True
        if where == "top":
            if re.match(r"^(VERSION \S+|BUSBITCHARS \"..\"|DIVIDERCHAR \".\")\s*;$", line):
                pass
            elif line == "UNITS":
                state.append("units")
            elif re.match(r"^MACRO \S+$", line):
                if "name" in macro:
                    report.fail(f"line {number}: a second macro, {line.split()[1]}")
                macro["name"] = line.split()[1]
                state.append("macro")
            elif line == "END LIBRARY":
                state.append("done")
            else:
                known = False
        elif where == "units":
            match = re.match(r"^DATABASE MICRONS (\d+)\s*;$", line)
            if match:
                macro["units"] = int(match.group(1))
            elif line == "END UNITS":
                state.pop()
            else:
                known = False
        elif where == "macro":
            match = re.match(rf"^SIZE ({number_pattern}) BY ({number_pattern})\s*;$", line)
            if match:
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif re.match(r"^CLASS (.+?)\s*;$", line):
                macro["class"] = re.match(r"^CLASS (.+?)\s*;$", line).group(1)
            elif re.match(rf"^ORIGIN ({number_pattern}) ({number_pattern})\s*;$", line):
                values = line.split()
                macro["origin"] = (float(values[1]), float(values[2]))
            elif re.match(r"^(FOREIGN \S+( \S+ \S+)?|SYMMETRY [XYR90 ]+|SITE \S+)\s*;$", line):
                pass
            elif re.match(r"^PIN \S+$", line):
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][line.split()[1]] = pin
                state.append("pin")
            elif line == "OBS":
                state.append("obs")
            elif line == f"END {macro.get('name')}":
                state.pop()
            else:
                known = False
        elif where == "pin":
            if re.match(r"^DIRECTION (INPUT|OUTPUT|INOUT)\s*;$", line):
                pin["direction"] = line.split()[1]
            elif re.match(r"^USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG)\s*;$", line):
                pin["use"] = line.split()[1]
            elif re.match(r"^(SHAPE \w+|ANTENNA\w+ .+)\s*;$", line):
                pass
            elif line == "PORT":
                layer = None
                state.append("port")
            elif re.match(r"^END \S+$", line):
                state.pop()
            else:
                known = False
        elif where in ("port", "obs"):
            match = rect.match(line)
            layer_match = re.match(r"^LAYER (\S+)\s*;$", line)
            if layer_match:
                layer = layer_match.group(1)
            elif match and layer:
                box = tuple(float(value) for value in match.groups())
                if where == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif line == "END":
                state.pop()
            else:
                known = False
        else:
            known = False
        if not known:
            report.fail(f"cannot parse line {number} of {path}: {line}")
    if state[-1] != "done" or "name" not in macro:
        report.fail(f"{path} ends inside a {state[-1]} block or has no macro")
    if not macro["units"]:
        report.fail(f"{path} gives no database units")
        macro["units"] = 1000
    return macro


def to_region(boxes, units):
    region = db.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(db.Box(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units)))
    return region.merged()


def describe(region, units, count=3):
    boxes = [polygon.bbox() for polygon in region.each()][:count]
    return ", ".join(f"({box.left / units:.3f}, {box.bottom / units:.3f}) to ({box.right / units:.3f}, {box.top / units:.3f})" for box in boxes)


# Netlist ports

def read_ports(path, top):
    """Port bits of the top module of a netlist, with their directions."""
    ports = {}
    with open(path) as handle:
        header = ""
        in_top = False
        for line in handle:
            if not in_top:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                in_top = bool(match and match.group(1) == top)
                continue
            declaration = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in (name.strip() for name in names.split(",")):
                    if high is None:
                        ports[name] = kind.upper()
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind.upper()
            elif re.match(r"^\s*(wire|reg|endmodule)\b", line) or INSTANCE_START.match(line):
                break
    return ports


INSTANCE_START = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(")


# Checks

def edges_of(box, size):
    width, height = size
    edges = set()
    if box[0] <= 1e-6:
        edges.add("west")
    if box[2] >= width - 1e-6:
        edges.add("east")
    if box[1] <= 1e-6:
        edges.add("south")
    if box[3] >= height - 1e-6:
        edges.add("north")
    return edges


def check_outline(report, macro, plan):
    report.section("outline")
    report.check(macro["class"] == "BLOCK", "class BLOCK", f"the macro's class is {macro['class']}, not BLOCK")
    report.check(macro["origin"] == (0.0, 0.0), "origin at 0 0", f"the origin is {macro['origin']}, not 0 0")
    size = macro["size"]
    die = plan["die"]
    if size is None:
        report.fail("the abstract gives no size")
        return False
    return report.check(abs(size[0] - die[0]) < 0.0015 and abs(size[1] - die[1]) < 0.0015,
                        f"size {size[0]:.3f} x {size[1]:.3f} um, the die of the plan",
                        f"size {size[0]:.3f} x {size[1]:.3f} um, not the plan's die {die[0]:.3f} x {die[1]:.3f} um")


def planned_row(name, plan):
    base = re.sub(r"\[\d+\]$", "", name)
    for row in plan["pins"]:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in row["patterns"]):
            return row
    return None


def place_span(row, plan):
    """x range in which the ports of a south or north row must lie, or None
    for anywhere along the edge."""
    place = row["place"].lower()
    if row["edge"] not in ("south", "north"):
        return None, "anywhere along the edge"
    for column, (x0, x1) in plan["columns"].items():
        if re.search(rf"\b{re.escape(column.lower())}\b", place):
            if "middle" in place:
                middle = (x0 + x1) / 2
                return (middle - MIDDLE_REACH_UM, middle + MIDDLE_REACH_UM), f"within {MIDDLE_REACH_UM} um of the middle of the {column.lower()}"
            return (x0, x1), f"within the {column.lower()}, {x0:.3f} to {x1:.3f} um"
    return None, "anywhere along the edge"


def check_signal_pins(report, macro, plan, ports):
    report.section("signal pins")
    signal_pins = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    report.check(not missing, f"every one of the {len(ports)} ports of the netlist has a pin",
                 f"{len(missing)} ports of the netlist have no pin in the abstract: {', '.join(missing[:8])}")
    report.check(not extra, "no pin that the netlist lacks", f"pins that the netlist lacks: {', '.join(extra[:8])}")
    wrong_direction = [name for name, pin in signal_pins.items() if name in ports and pin["direction"] != ports[name]]
    report.check(not wrong_direction, "every pin has the direction of its port",
                 f"pins with the wrong direction: {', '.join(wrong_direction[:8])}")

    size = macro["size"]
    counted = {}
    faults_before = report.failures
    for name in sorted(signal_pins):
        pin = signal_pins[name]
        row = planned_row(name, plan)
        if row is None:
            report.fail(f"{name} has no edge in the plan")
            continue
        if not pin["shapes"]:
            report.fail(f"{name} has no shape")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [row["layer"]]:
            report.fail(f"{name} on {', '.join(layers)}, not {row['layer']}")
        for layer, box in pin["shapes"]:
            edges = edges_of(box, size)
            if row["edge"] not in edges:
                where = ", ".join(sorted(edges)) or "no"
                report.fail(f"{name} on the {where} edge, not the {row['edge']} edge")
                break
            limits, wording = place_span(row, plan)
            along = (box[0] + box[2]) / 2
            if limits and not limits[0] <= along <= limits[1]:
                report.fail(f"{name} at {along:.3f} um, not {wording}")
                break
        counted.setdefault((row["edge"], row["layer"]), 0)
        counted[(row["edge"], row["layer"])] += 1
    if report.failures == faults_before:
        groups = ", ".join(f"{count} on the {edge} edge on {layer}" for (edge, layer), count in sorted(counted.items()))
        print(f"  pass: every pin on its planned edge, layer and place ({groups})")


def check_supply_pins(report, macro):
    report.section("supply pins")
    units = macro["units"]
    width, height = macro["size"] or (0, 0)
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report.fail(f"no supply pin {name}")
            continue
        report.check(pin["use"] == use, f"{name} is USE {use}", f"{name} is USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        report.check(layers == [SUPPLY_PIN_LAYER], f"{name} on {SUPPLY_PIN_LAYER} alone",
                     f"{name} on {', '.join(layers) or 'no layer'}, not {SUPPLY_PIN_LAYER} alone")
        straps = [box for layer, box in pin["shapes"] if layer == SUPPLY_PIN_LAYER and box[1] <= 1e-6 and box[3] >= height - 1e-6]
        report.check(bool(straps), f"{name} has {len(straps)} straps from the south to the north edge",
                     f"{name} has no strap from the south to the north edge")
        covered = to_region([box for layer, box in pin["shapes"] if layer == SUPPLY_PIN_LAYER], units) & to_region(macro["obs"].get(SUPPLY_PIN_LAYER, []), units)
        report.check(covered.is_empty(), f"no obstruction over the {name} pin shapes",
                     f"obstruction over the {name} pin shapes at {describe(covered, units)}")


def check_obstructions(report, macro, plan):
    report.section("obstructions")
    units = macro["units"]
    width, height = macro["size"] or plan["die"]
    die = to_region([(0, 0, width, height)], units)
    supply = to_region([box for name in SUPPLY_PINS if name in macro["pins"]
                        for layer, box in macro["pins"][name]["shapes"] if layer == SUPPLY_PIN_LAYER], units)
    bands = to_region([(x0, 0, x1, height) for _, x0, x1 in plan["bands"]], units)
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS:
        boxes = macro["obs"].get(layer)
        if not boxes:
            report.fail(f"no obstruction on {layer}")
            continue
        blocked = to_region(boxes, units)
        expected = die
        wording = "the whole block"
        if layer == BAND_LAYER:
            expected = die - bands
            wording = "the block outside the reserved bands"
        elif layer == SUPPLY_PIN_LAYER:
            expected = die - supply
            wording = "the block outside the supply pins"
        open_area = expected - blocked
        report.check(open_area.is_empty(), f"{layer} obstruction covers {wording}",
                     f"{layer} open outside the plan at {describe(open_area, units)}")
        outside = blocked - die
        report.check(outside.is_empty(), f"{layer} obstruction stays inside the block",
                     f"{layer} obstruction beyond the block at {describe(outside, units)}")


def check_bands(report, macro, plan):
    report.section("reserved M7 bands")
    units = macro["units"]
    width, height = macro["size"] or plan["die"]
    blocked = to_region(macro["obs"].get(BAND_LAYER, []), units)
    shapes = to_region([box for pin in macro["pins"].values() for layer, box in pin["shapes"] if layer == BAND_LAYER], units)
    total = 0.0
    for name, x0, x1 in plan["bands"]:
        band = to_region([(x0, 0, x1, height)], units)
        closed = (band & blocked) + (band & shapes)
        total += x1 - x0
        report.check(closed.is_empty(), f"band over {name}, {x0:.3f} to {x1:.3f} um, open from the south to the north edge",
                     f"band over {name}, {x0:.3f} to {x1:.3f} um, closed at {describe(closed.merged(), units)}")
    print(f"  {len(plan['bands'])} bands of {total:.3f} um in all, {100 * total / width:.1f}% of the width")


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract of the block against the physical plan")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", default="doc/physical.rst", help="physical plan with the Outline, Columns, Reserved M7 bands and Pins tables")
    parser.add_argument("--netlist", required=True, help="netlist view, for the list of ports")
    parser.add_argument("--top", default="wasp_sse")
    args = parser.parse_args()
    report = Report()

    report.section(f"reading the plan {args.plan}")
    try:
        plan = read_plan(args.plan)
    except (OSError, ValueError, IndexError) as error:
        print(f"  FAIL: cannot read the plan: {error}")
        return 1
    print(f"  die {plan['die'][0]:.3f} x {plan['die'][1]:.3f} um, {len(plan['columns'])} columns, "
          f"{len(plan['bands'])} bands, {len(plan['pins'])} pin groups")

    report.section(f"reading {args.lef}")
    try:
        macro = read_lef(args.lef, report)
    except OSError as error:
        print(f"  FAIL: cannot read the abstract: {error}")
        return 1
    print(f"  macro {macro.get('name')}, {len(macro['pins'])} pins, obstructions on {', '.join(sorted(macro['obs']))}")
    try:
        ports = read_ports(args.netlist, args.top)
    except OSError as error:
        print(f"  FAIL: cannot read the netlist: {error}")
        return 1
    if not ports:
        report.fail(f"no ports of {args.top} in {args.netlist}")

    if check_outline(report, macro, plan):
        check_signal_pins(report, macro, plan, ports)
        check_supply_pins(report, macro)
        check_obstructions(report, macro, plan)
        check_bands(report, macro, plan)

    if report.failures:
        print(f"LEF check: FAIL, {report.failures} faults in {args.lef}")
        return 1
    print(f"LEF check: pass, {args.lef} holds to the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
