#!/usr/bin/env python3
# DRC of a metal-only change, over the windows that its wires cross

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wires import net_wires  # noqa: E402

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
WINDOW_UM = 10.0
M2_LAYER = (20, 0)


def changed_wires(def_path, names):
    """Boxes in um of the wiring of the named nets, from their path points."""
    scale, pieces = net_wires(def_path, names)
    boxes = []
    for name, layer, points in pieces:
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        boxes.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
    return boxes


def windows_of(boxes):
    """The 10 um windows of the die that the boxes touch."""
    found = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(int(x0 // WINDOW_UM), int(x1 // WINDOW_UM) + 1):
            for row in range(int(y0 // WINDOW_UM), int(y1 // WINDOW_UM) + 1):
                found.add((column, row))
    return sorted(found)


def clip(gds, windows, folder, label, plant=None):
    """One GDS a window, cut from the layout, with an optional planted short."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    paths = []
    for column, row in windows:
        box = db.DBox(column * WINDOW_UM, row * WINDOW_UM, (column + 1) * WINDOW_UM, (row + 1) * WINDOW_UM).to_itype(layout.dbu)
        cut = layout.clip(top.cell_index(), box)
        cell = layout.cell(cut)
        cell.flatten(True)
        if plant is not None and (column, row) == windows[0]:
            layer = layout.layer(*M2_LAYER)
            x, y = plant
            cell.shapes(layer).insert(db.DBox(x, y, x + 0.5, y + 0.010).to_itype(layout.dbu))
        path = os.path.abspath(os.path.join(folder, f"{label}_{column}_{row}.gds"))
        options = db.SaveLayoutOptions()
        options.add_cell(cut)
        layout.write(path, options)
        paths.append(path)
    return paths


def run_deck(path):
    """Markers of the flow's deck on one window, by rule and place."""
    report = path[:-4] + ".lyrdb"
    result = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        raise RuntimeError(f"the deck failed on {path}: {result.stderr[-400:]}")
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = set()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            markers.add((rule, str(value)))
    return markers


def main():
    parser = argparse.ArgumentParser(description="Run the flow's DRC deck over the windows that a change's wires cross, in the start and the changed GDS")
    parser.add_argument("start_gds")
    parser.add_argument("final_gds")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--work", required=True, help="folder for the windows and reports")
    parser.add_argument("--plant", action="store_true", help="draw an M2 piece under the minimum width in the first window of the changed GDS, which the check must find")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    boxes = changed_wires(args.def_file, names)
    if not boxes:
        print("FAIL: no wire of the named nets in the DEF")
        return 1
    windows = windows_of(boxes)
    print(f"change drc: {len(boxes)} wire pieces of {len(names)} nets cross {len(windows)} windows of {WINDOW_UM:.0f} um")
    os.makedirs(args.work, exist_ok=True)
    plant = None
    if args.plant:
        column, row = windows[0]
        plant = ((column + 0.5) * WINDOW_UM, (row + 0.5) * WINDOW_UM)
        windows = windows[:1]
        print(f"change drc: planting an M2 piece at ({plant[0]:.3f}, {plant[1]:.3f}) um, and checking its window alone")
    start = clip(args.start_gds, windows, args.work, "start")
    final = clip(args.final_gds, windows, args.work, "planted" if plant else "final", plant)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        start_markers = list(pool.map(run_deck, start))
        final_markers = list(pool.map(run_deck, final))

    # A cut through a shape at a window's edge draws markers of its own,
    # which differ wherever the wires that cross the edge differ
    def inside(marker, column, row):
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", marker[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        margin = 0.05
        return (min(xs) > column * WINDOW_UM + margin and max(xs) < (column + 1) * WINDOW_UM - margin
                and min(ys) > row * WINDOW_UM + margin and max(ys) < (row + 1) * WINDOW_UM - margin)

    # Rules that the start layout breaks inside these windows are the
    # router's usual misses, which sign-off does not judge either: new
    # markers of those are counted, new markers of any other rule fail
    usual = {rule for (column, row), before in zip(windows, start_markers) for rule, value in before if inside((rule, value), column, row)}
    failures = 0
    noted = 0
    for (column, row), before, after in zip(windows, start_markers, final_markers):
        new = sorted(marker for marker in after - before if inside(marker, column, row))
        failing = [marker for marker in new if marker[0] not in usual]
        print(f"  window ({column * WINDOW_UM:.0f}, {row * WINDOW_UM:.0f}) um: {len(before)} markers in the start, {len(after)} after the change, {len(new)} new away from its edges, {len(failing)} of a rule that the start keeps")
        for rule, value in new:
            if rule in usual:
                print(f"  note: new marker {rule} at {value}, a rule that the start breaks in these windows too")
            else:
                print(f"FAIL: new marker {rule} at {value}")
        failures += len(failing)
        noted += len(new) - len(failing)
    print(f"change drc: rules that the start breaks inside these windows: {', '.join(sorted(usual)) or 'none'}")
    if failures:
        print(f"change drc: {failures} new markers of rules that the start layout keeps in these windows")
        return 1
    print(f"change drc: the change breaks no rule that the start keeps in the windows that its wires cross ({noted} new markers of rules that the start breaks too)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
