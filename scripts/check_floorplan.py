#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_2048x39.lef",
    "lef/fakeram7_256x256.lef",
]

# Targets of the physical plan
ASPECT = (1.35, 1.45)
START_UTILIZATION = (0.505, 0.535)
COLUMN_UTILIZATION = 0.565
HALO_UM = 1.0
BAND_SHARE = (1 / 3 - 0.01, 1 / 3 + 0.02)
SIGNAL_TOP_LAYER = "M7"
SUPPLY_STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
LONGEST_PAD_UM = 2.0
CHAINS = {chain: "clk" for chain in range(15)}
CHAINS[15] = "pclk"
SYNC_FIRST = "stage1"
SYNC_SECONDS = ("stage2", "q")
BUFFER_CELLS = ("BUF", "INV", "CKINV", "HB")

# DEF orientations of the layout settings' orientations
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

# Port sides
WEST_PORTS = re.compile(r"^(in_|out_)")
SOUTH_PORTS = re.compile(r"^(p[a-z]+|irq|clk|rst_n)$")
NORTH_PORTS = re.compile(r"^(test_mode|scan_en|scan_in|scan_out)$")


def tcl_words(text):
    """Words of a Tcl list, with braced words as nested lists of words."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(tcl_words(text[position + 1:end]))
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_product(path):
    """The plan of a product from its layout settings: macro columns, the
    orientation of each bank and the unit regions."""
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
    values = {}
    for match in re.finditer(r"(?m)^set (\w+) (\{.*?^\}|\{[^\n]*\}|\S+)\s*$", text, re.S):
        value = match.group(2)
        values[match.group(1)] = tcl_words(value[1:-1]) if value.startswith("{") else value
    plan = {"columns": [], "weight": {}, "state": {}, "regions": []}
    columns = values["columns"]
    for index in range(0, len(columns), 3):
        plan["columns"].append((columns[index], columns[index + 1]))
    layout = values["weight_layout"]
    for index in range(0, len(layout), 4):
        bank, column, side, orient = layout[index:index + 4]
        plan["weight"][int(bank)] = (column, side, DEF_ORIENT[orient])
    layout = values["state_layout"]
    for index in range(0, len(layout), 3):
        bank, column, orient = layout[index:index + 3]
        plan["state"][int(bank)] = (column, index // 3, DEF_ORIENT[orient])
    regions = values["lane_regions"]
    plan["regions"] = [regions[index] for index in range(0, len(regions), 6)]
    regions = values["hub_regions"]
    plan["regions"] += [regions[index] for index in range(0, len(regions), 6)]
    return plan


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, passed, failed):
        if condition:
            print(f"  pass: {passed}")
        else:
            print(f"  FAIL: {failed}")
            self.failures += 1
        return condition

    def section(self, title):
        print(title)


def read_lef():
    cells = {}
    for name in LEFS:
        text = open(os.path.join(PLATFORM, name)).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            outputs = set()
            for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            cells[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "outputs": outputs,
            }
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "regions": {}, "groups": {},
              "special": [], "nets": {}}
    section = None
    pending = ""
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif stripped.startswith("ROW "):
            parts = stripped.split()
            design["rows"].append((int(parts[3]), int(parts[4]), int(parts[7]), int(parts[11])))
        elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|REGIONS|GROUPS|SPECIALNETS|NETS) ", stripped):
            section = stripped.split()[0]
            pending = ""
        elif stripped.startswith("END ") and section and stripped.split()[1] == section:
            section = None
        elif section:
            pending += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, pending.strip())
                pending = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)(.*)", text)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "placed": None}
        if place:
            entry["placed"] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        design["components"][unescape(name)] = entry
    elif section == "PINS":
        name = unescape(text.split()[1])
        layers = re.findall(r"\+ LAYER (\S+)( MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["pins"][name] = {
            "layers": [(layer[0], int(layer[2]), int(layer[3]), int(layer[4]), int(layer[5])) for layer in layers],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "special": "+ SPECIAL" in text,
        }
    elif section == "BLOCKAGES":
        layer = re.search(r"- LAYER (\S+)", text)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            design["blockages"].append((layer.group(1) if layer else "PLACEMENT", *[int(value) for value in box]))
    elif section == "REGIONS":
        name = text.split()[1]
        numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
        boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
        design["regions"][name] = boxes
    elif section == "GROUPS":
        words = text.rstrip(";").split()
        name = words[1]
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(unescape(word))
        design["groups"][name] = members
    elif section == "SPECIALNETS":
        for part in re.split(r"\s(?:\+ ROUTED|NEW)\s", text)[1:]:
            match = re.match(r"(\S+) (\d+) (.*)", part)
            if not match:
                continue
            layer, width, rest = match.groups()
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", rest.replace("*", "0"))]
            via = re.search(r"\) ([A-Za-z]\S*)\s*(?:;|$)", rest)
            design["special"].append((layer, int(width), points, via.group(1) if via else None))
    elif section == "NETS":
        name = unescape(text.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
        design["nets"][name] = connections


def area_of(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def component_box(component, cells, dbu):
    status, x, y, orient = component["placed"]
    cell = cells[component["master"]]
    width = round(cell["width"] * dbu)
    height = round(cell["height"] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def is_std_cell(master, cells):
    cell = cells.get(master)
    return cell is not None and cell["class"].startswith("CORE") and "WELLTAP" not in cell["class"]


def macros_by_unit(design):
    found = {"weight_bank": {}, "state_bank": {}}
    for name, component in design["components"].items():
        for unit, master in (("weight_bank", "fakeram7_2048x39"), ("state_bank", "fakeram7_256x256")):
            if component["master"] == master:
                match = re.search(r"\[(\d+)\]\.u_" + unit, name) or re.search(unit + r"_(\d+)", name)
                if match:
                    found[unit][int(match.group(1))] = (name, component)
    return found


def check_outline(report, design):
    report.section("outline")
    die = design["die"]
    width = (die[2] - die[0]) / design["dbu"]
    height = (die[3] - die[1]) / design["dbu"]
    aspect = width / height
    report.check(ASPECT[0] <= aspect <= ASPECT[1], f"die {width:.3f} x {height:.3f} um, width {aspect:.3f} x height",
                 f"die {width:.3f} x {height:.3f} um has width {aspect:.3f} x height, not about 1.4")


def row_area(design):
    return sum(row[2] * row[3] for row in design["rows"]) * 0.27 * design["dbu"]


def check_start_utilization(report, design, cells):
    report.section("starting utilization (floorplan, scan flops in, no taps)")
    cell_area = 0.0
    for component in design["components"].values():
        if is_std_cell(component["master"], cells):
            cell = cells[component["master"]]
            cell_area += cell["width"] * cell["height"]
    rows = sum(row[2] * row[3] for row in design["rows"]) / design["dbu"] * 0.27
    share = cell_area / rows if rows else 0
    report.check(START_UTILIZATION[0] <= share <= START_UTILIZATION[1],
                 f"{cell_area:.1f} um2 of cells over {rows:.1f} um2 of rows is {100 * share:.1f}%",
                 f"{cell_area:.1f} um2 of cells over {rows:.1f} um2 of rows is {100 * share:.1f}%, not 52%")
    flops = collections.Counter(component["master"].split("_")[0] for component in design["components"].values()
                                if component["master"].startswith(("DFF", "SDF")))
    plain = sum(count for master, count in flops.items() if not master.startswith("SDF"))
    report.check(plain == 0 and flops, f"{sum(flops.values())} flops, all scan flops",
                 f"{plain} plain flops left after the scan swap")


def column_areas(regions, design, cells):
    # Rows and cell area in each column, and outside every column
    dbu = design["dbu"]
    rows_by_region = collections.Counter()
    cells_by_region = collections.Counter()
    row_boxes = [(x, y, x + count * 54, y + 270) for x, y, count, _ in design["rows"]]
    for row in row_boxes:
        inside = 0
        for name, boxes in regions.items():
            for box in boxes:
                width, height = overlap(box, row)
                if width > 0 and height > 0:
                    rows_by_region[name] += width * height
                    inside += width * height
        rows_by_region["outside"] += area_of(row) - inside
    for component in design["components"].values():
        if not is_std_cell(component["master"], cells) or not component["placed"]:
            continue
        box = component_box(component, cells, dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        column = "outside"
        for name, boxes in regions.items():
            if any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in boxes):
                column = name
                break
        cells_by_region[column] += area_of(box)
    return rows_by_region, cells_by_region


def report_final_columns(regions, design, cells):
    print("column utilization after placement, for information")
    dbu2 = design["dbu"] ** 2
    rows, used = column_areas(regions, design, cells)
    for name in sorted(rows):
        share = used[name] / rows[name] if rows[name] else 0
        print(f"  column {name}: {used[name] / dbu2:.1f} um2 in {rows[name] / dbu2:.1f} um2 of rows, {100 * share:.1f}%")


def check_columns(report, design, cells, plan):
    report.section("column utilization at the first global placement")
    dbu = design["dbu"]
    if not design["regions"]:
        report.check(False, "", "the placed design has no column regions")
        return
    for name in plan["regions"]:
        report.check(name in design["regions"], f"column {name} has a region", f"column {name} has no region")
    rows_by_region, cells_by_region = column_areas(design["regions"], design, cells)
    placed = sum(1 for component in design["components"].values()
                 if is_std_cell(component["master"], cells) and component["placed"])
    report.check(placed > 0, f"{placed} cells placed", "no placed cells")
    share = cells_by_region["outside"] / rows_by_region["outside"] if rows_by_region["outside"] else 0.0
    print(f"  rows outside the columns: {cells_by_region['outside'] / dbu / dbu:.1f} um2 in {rows_by_region['outside'] / dbu / dbu:.1f} um2, {100 * share:.1f}%")
    for name in sorted(design["regions"]):
        share = cells_by_region[name] / rows_by_region[name] if rows_by_region[name] else 1.0
        report.check(share <= COLUMN_UTILIZATION,
                     f"column {name}: {cells_by_region[name] / dbu / dbu:.1f} um2 in {rows_by_region[name] / dbu / dbu:.1f} um2 of rows, {100 * share:.1f}%",
                     f"column {name} starts at {100 * share:.1f}%, over {100 * COLUMN_UTILIZATION:.1f}%")


def check_macros(report, design, cells, plan):
    report.section("macros")
    dbu = design["dbu"]
    found = macros_by_unit(design)
    weights = len(plan["weight"])
    states = len(plan["state"])
    report.check(sorted(found["weight_bank"]) == list(range(weights)), f"{weights} weight banks",
                 f"weight banks {sorted(found['weight_bank'])}, not 0 to {weights - 1}")
    report.check(sorted(found["state_bank"]) == list(range(states)), f"{states} state banks",
                 f"state banks {sorted(found['state_bank'])}, not 0 to {states - 1}")
    boxes = {}
    for unit, banks in (("weight_bank", plan["weight"]), ("state_bank", plan["state"])):
        for index, (name, component) in sorted(found[unit].items()):
            if not component["placed"] or component["placed"][0] != "FIXED":
                report.check(False, "", f"{name} is not placed and fixed")
                continue
            orient = component["placed"][3]
            want = banks[index][2] if index in banks else None
            report.check(orient == want, f"{name} faces {orient}", f"{name} faces {orient}, not {want}")
            boxes[(unit, index)] = component_box(component, cells, dbu)
    if len(boxes) == weights + states:
        # Columns from west to east, each bank in its planned column
        column_order = [name for name, kind in plan["columns"] if kind == "macro"]
        members = collections.defaultdict(list)
        for (unit, index), box in boxes.items():
            column = plan["weight" if unit == "weight_bank" else "state"][index][0]
            members[column].append(box)
        spans = [(min(box[0] for box in members[name]), max(box[2] for box in members[name])) for name in column_order]
        in_order = all(spans[index][1] <= spans[index + 1][0] for index in range(len(spans) - 1))
        report.check(in_order, "macro columns from west: " + ", ".join(column_order),
                     "macro columns are out of the planned order")

        # Stacks from the north edge down, in the order of the plan
        stacked = True
        for column in {entry[0] for entry in plan["state"].values()}:
            stack = sorted((position, index) for index, (name, position, _) in plan["state"].items() if name == column)
            for (_, upper), (_, lower) in zip(stack, stack[1:]):
                stacked &= boxes[("state_bank", lower)][3] <= boxes[("state_bank", upper)][1]
        report.check(stacked, "state banks stacked as planned", "state banks are not stacked as planned")

        # Banks that share a column stand back to back
        abutting = True
        for column in {entry[0] for entry in plan["weight"].values()}:
            sides = {side: index for index, (name, side, _) in plan["weight"].items() if name == column}
            if "west" in sides and "east" in sides:
                abutting &= boxes[("weight_bank", sides["west"])][2] == boxes[("weight_bank", sides["east"])][0]
        report.check(abutting, "weight banks that share a column are back to back",
                     "weight banks that share a column are not back to back")
    else:
        report.check(False, "", f"the macro columns can't be checked without all {weights + states} macros")

    # Keep-outs: no row and no cell within the halo of a macro
    halo = round(HALO_UM * dbu)
    grown = [(b[0] - halo + 1, b[1] - halo + 1, b[2] + halo - 1, b[3] + halo - 1) for b in boxes.values()]
    intruding_rows = 0
    for x, y, count, _ in design["rows"]:
        row = (x, y, x + count * 54, y + 270)
        if any(overlap(row, box)[0] > 0 and overlap(row, box)[1] > 0 for box in grown):
            intruding_rows += 1
    report.check(intruding_rows == 0, f"no row within {HALO_UM} um of a macro",
                 f"{intruding_rows} rows lie within {HALO_UM} um of a macro")
    intruding_cells = 0
    for component in design["components"].values():
        if component["placed"] and component["master"] in cells and cells[component["master"]]["class"].startswith("CORE"):
            box = component_box(component, cells, dbu)
            if any(overlap(box, macro)[0] > 0 and overlap(box, macro)[1] > 0 for macro in grown):
                intruding_cells += 1
    report.check(intruding_cells == 0, "no cell within the halos", f"{intruding_cells} cells lie within a macro halo")
    overlaps = sum(1 for a in boxes.values() for b in boxes.values() if a < b and overlap(a, b)[0] > 0 and overlap(a, b)[1] > 0)
    report.check(overlaps == 0, "no macro overlaps another", f"{overlaps} macro pairs overlap")


def check_pins(report, design, plan):
    report.section("pin sides")
    die = design["die"]
    found = macros_by_unit(design)

    # The hub lies between the macro columns next to it, from the west edge
    # of the one before it to the west edge of the one after it
    hub = None
    names = [name for name, kind in plan["columns"]]
    before = [name for name, kind in plan["columns"][:names.index("hub")] if kind == "macro"]
    after = [name for name, kind in plan["columns"][names.index("hub") + 1:] if kind == "macro"]
    edges = []
    for column in (before[-1:], after[:1]):
        places = [found[unit][index][1]["placed"][1]
                  for unit, banks in (("weight_bank", plan["weight"]), ("state_bank", plan["state"]))
                  for index, entry in banks.items()
                  if column and entry[0] == column[0] and index in found[unit] and found[unit][index][1]["placed"]]
        edges.append(min(places) if places else None)
    if None not in edges:
        hub = tuple(edges)
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"] or not pin["place"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        x, y, _ = pin["place"]
        side = "west" if x <= die[0] + 200 else "east" if x >= die[2] - 200 else "south" if y <= die[1] + 200 else "north" if y >= die[3] - 200 else "inside"
        want = "west" if WEST_PORTS.match(base) else "south" if SOUTH_PORTS.match(base) else "north" if NORTH_PORTS.match(base) else None
        counted += 1
        if want and side != want:
            wrong.append(f"{name} on the {side} edge")
        if base in ("clk", "rst_n") and hub and not hub[0] < x < hub[1]:
            wrong.append(f"{name} is not under the hub")
    report.check(counted > 0 and not wrong, f"{counted} ports on their planned edges, clk and rst_n under the hub",
                 "ports off their planned edges: " + ", ".join(wrong[:8]))


def check_bands(report, design, cells):
    report.section("reserved M7 bands")
    dbu = design["dbu"]
    die = design["die"]
    bands = [b[1:] for b in design["blockages"] if b[0] == "M7"]
    total = sum(band[2] - band[0] for band in bands)
    share = total / (die[2] - die[0])
    report.check(BAND_SHARE[0] <= share <= BAND_SHARE[1], f"{len(bands)} bands reserve {100 * share:.1f}% of the M7 tracks",
                 f"bands reserve {100 * share:.1f}% of the M7 tracks, not a third")
    full = all(band[1] <= die[1] and band[3] >= die[3] for band in bands)
    report.check(bool(bands) and full, "every band spans the die from south to north", "a band does not span the die")
    macros = [component_box(c, cells, dbu) for c in design["components"].values()
              if c["placed"] and cells.get(c["master"], {}).get("class") == "BLOCK"]
    columns = []
    for box in sorted(macros):
        if columns and box[0] <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], box[2])
        else:
            columns.append([box[0], box[2]])
    outside = [band for band in bands if not any(column[0] <= band[0] and band[2] <= column[1] for column in columns)]
    report.check(not outside, "every band lies over a macro column", f"{len(outside)} bands reach beyond a macro column")
    rows_under = sum(1 for x, y, count, _ in design["rows"]
                     if any(overlap((x, y, x + count * 54, y + 270), band)[0] > 0 for band in bands))
    report.check(rows_under == 0, "no row lies under a band", f"{rows_under} rows lie under a band")

    # Block shapes on M7: supply wires, via stacks and pins
    shapes = 0
    for layer, width, points, via in design["special"]:
        touches = layer == "M7" or (via and re.search(r"(6_7|7_8|67|78)", via))
        if not touches:
            continue
        for x, y in points:
            if any(band[0] - width / 2 < x < band[2] + width / 2 for band in bands):
                shapes += 1
    for name, pin in design["pins"].items():
        for layer, x0, y0, x1, y1 in pin["layers"]:
            if layer == "M7" and pin["place"]:
                px = pin["place"][0]
                if any(band[0] < px + x1 and px + x0 < band[2] for band in bands):
                    shapes += 1
    report.check(shapes == 0, "no supply wire, via or pin of the block touches M7 in a band",
                 f"{shapes} block shapes on M7 lie in a band")


def check_layers(report, design, settings):
    report.section("layers")
    text = open(settings).read()
    match = re.search(r"set signal_layers (M\d+)-(M\d+)", text)
    report.check(match is not None and match.group(2) == SIGNAL_TOP_LAYER and int(match.group(1)[1:]) >= 1,
                 f"signals route on {match.group(1)} to {match.group(2)}" if match else "",
                 "the flow's signal layers are not M1 to M7 at most" if match else f"no signal layer range in {settings}")
    straps = collections.Counter()
    for layer, width, points, via in design["special"]:
        if len(points) < 2 or layer in RAIL_LAYERS:
            continue
        length = max(abs(points[0][0] - points[-1][0]), abs(points[0][1] - points[-1][1])) / design["dbu"]
        if layer not in SUPPLY_STRAP_LAYERS and length > LONGEST_PAD_UM:
            straps[layer] += 1
    report.check(not straps, "supply straps on M8 and M9 only, rails on M1 and M2",
                 "supply straps on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(straps.items())))
    supply_pins = [layer for name, pin in design["pins"].items() if pin["special"] for layer, *_ in pin["layers"]]
    report.check(supply_pins and set(supply_pins) == {"M9"}, "block supply pins on M9",
                 f"block supply pins on {sorted(set(supply_pins))}")
    signal_pins = {layer for name, pin in design["pins"].items() if not pin["special"] for layer, *_ in pin["layers"]}
    high = [layer for layer in signal_pins if int(layer[1:]) > int(SIGNAL_TOP_LAYER[1:])]
    report.check(not high, f"signal pins on {', '.join(sorted(signal_pins))}", f"signal pins above M7: {high}")


def check_chains(report, design, cells):
    report.section("scan chains")
    nets = design["nets"]
    components = design["components"]
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            if master in cells and pin in cells[master]["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in nets[net] if i == "PIN"]
            if ports and net not in driver:
                return ports[0]
            if net not in driver:
                return None
            source, _ = driver[net]
            master = components[source]["master"]
            net = pin_net.get((source, "CLK")) if master.startswith("ICG") else pin_net.get((source, "A"))
        return None

    def through_buffers(net):
        # Nets reached from a net through buffers and inverters
        reached = []
        queue = [net]
        while queue and len(reached) < 256:
            current = queue.pop()
            if current is None or current in reached:
                continue
            reached.append(current)
            for inst, pin in loads.get(current, []):
                if inst != "PIN" and components[inst]["master"].startswith(BUFFER_CELLS):
                    queue.append(pin_net.get((inst, "Y")))
        return reached

    def follow(net):
        # The scan inputs that a flop's output reaches
        return [(inst, pin) for current in through_buffers(net) for inst, pin in loads.get(current, []) if pin == "SI"]

    def reaches_port(net, port):
        return any(inst == "PIN" and pin == port for current in through_buffers(net) for inst, pin in nets.get(current, []))

    # Spare flops stay off the chains; the spare check holds them
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF") and not name.startswith("spare_")}
    seen = set()
    problems = []
    for chain, domain in CHAINS.items():
        port = f"scan_in[{chain}]"
        start = pin_net.get(("PIN", port))
        flops = []
        step = follow(start) if start else []
        while len(step) == 1 and step[0][0] not in seen and len(flops) <= len(scan_flops):
            flop = step[0][0]
            flops.append(flop)
            seen.add(flop)
            step = follow(pin_net.get((flop, "QN")))
        if not flops:
            problems.append(f"chain {chain} has no flops")
            continue
        if not reaches_port(pin_net.get((flops[-1], "QN")), f"scan_out[{chain}]"):
            problems.append(f"chain {chain} does not end at scan_out[{chain}]")
        domains = collections.Counter(clock_port(flop) for flop in flops)
        if set(domains) != {domain}:
            problems.append(f"chain {chain} holds flops of {dict(domains)}, not only {domain}")
        last = re.sub(r"\$.*$", "", flops[-1])
        if re.search(rf"/{SYNC_FIRST}(\[\d+\])?$", last):
            problems.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        for index, flop in enumerate(flops):
            bit = re.sub(r"\$.*$", "", flop)
            match = re.match(rf"^(.*/){SYNC_FIRST}(\[\d+\])?$", bit)
            if match and index + 1 < len(flops):
                following = re.sub(r"\$.*$", "", flops[index + 1])
                if following not in [match.group(1) + second + (match.group(2) or "") for second in SYNC_SECONDS]:
                    problems.append(f"synchronizer stage {flop} feeds {flops[index + 1]}, not its second stage")
        print(f"  chain {chain:2d}: {len(flops)} flops on {domain}")
    missing = len(scan_flops - seen)
    report.check(not problems, "16 chains, 0 to 14 on clk and 15 on pclk, no chain ends on a synchronizer's first stage",
                 "; ".join(problems[:6]))
    report.check(missing == 0 and scan_flops, f"all {len(scan_flops)} scan flops are on a chain",
                 f"{missing} of {len(scan_flops)} scan flops are on no chain")
    enable = pin_net.get(("PIN", "scan_en"))
    fanout = len(loads.get(enable, [])) if enable else 0
    report.check(0 < fanout <= 32, f"scan_en drives a buffer tree ({fanout} loads at the port)",
                 f"scan_en drives {fanout} loads at the port, not a buffer tree")


def main():
    parser = argparse.ArgumentParser(description="check the floorplan and scan against the physical plan")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after the first global placement")
    parser.add_argument("--final", required=True, help="DEF after placement")
    parser.add_argument("--settings", default="flow/stages/setup.tcl")
    parser.add_argument("--product", default="flow/products/wasp_sse.tcl", help="layout settings of the product")
    args = parser.parse_args()

    cells = read_lef()
    plan = read_product(args.product)
    report = Report()
    print(f"reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    check_outline(report, floorplan)
    check_start_utilization(report, floorplan, cells)
    print(f"reading {args.placed}")
    placed = read_def(args.placed)
    check_columns(report, placed, cells, plan)
    print(f"reading {args.final}")
    final = read_def(args.final)
    check_macros(report, final, cells, plan)
    check_pins(report, final, plan)
    check_bands(report, final, cells)
    check_layers(report, final, args.settings)
    check_chains(report, final, cells)
    report_final_columns(placed["regions"], final, cells)
    if report.failures:
        print(f"floorplan check failed: {report.failures} items")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
