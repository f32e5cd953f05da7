#!/usr/bin/env python3
"""Failing paths of a layout at a period, by unit, register pair and cause."""

import argparse
import collections
import csv
import re
import sys

# SLVT over LVT delay of the common cells at SS (INVx1, BUFx2, NAND2xp5,
# NOR2xp33, XOR2xp5, AOI22xp5, OAI21xp5, MAJIxp5 read from the kit's
# Liberty tables: 0.80 to 0.85)
SLVT_FACTOR = 0.82

CAUSES = [
    ("sram", "SRAM access"),
    ("port", "port budget"),
    ("clock", "clock arrival"),
    ("wire", "wire and fanout across units"),
    ("depth", "logic depth"),
]


def unit_family(name):
    """Unit of a pin with lane and bank indices folded."""
    unit = name.split("/")[0] if "/" in name else "top"
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    if not (unit.startswith("u_") or unit.startswith("bank")):
        return "top"
    return unit


def register_family(name):
    """Register of a pin with bit and lane indices folded."""
    base = name.rsplit("/", 1)[0] if "/" in name else name
    base = base.replace("$_DFF_P_", "").replace("\\", "")
    return re.sub(r"\[\d+\]", "[*]", base)


def cause_of(row, skew_limit, wire_share, fanout_limit):
    """The first cause that explains the path, in the order of CAUSES."""
    if row["start_kind"] == "sram" or row["end_kind"] == "sram":
        return "sram"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    if row["skew_ps"] - row["crpr_ps"] > skew_limit:
        return "clock"
    wire = row["wire_delay_ps"] + row["buffer_delay_ps"]
    crosses = unit_family(row["start"]) != unit_family(row["end"])
    if crosses and (wire > wire_share * row["cell_delay_ps"] or row["max_fanout"] >= fanout_limit):
        return "wire"
    return "depth"


def read_paths(path):
    numbers = {"slack_ps", "arrival_ps", "skew_ps", "crpr_ps", "setup_ps", "cell_delay_ps", "wire_delay_ps",
               "buffer_delay_ps", "lvt_delay_ps", "span_um", "path_um"}
    counts = {"cells", "buffers", "slvt_cells", "max_fanout"}
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in numbers:
                row[key] = float(row[key])
            for key in counts:
                row[key] = int(row[key])
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="paths.tsv of scripts/period_analysis.tcl")
    parser.add_argument("--target", type=float, default=0.0, help="slack to reach, ps")
    parser.add_argument("--skew", type=float, default=40.0,
                        help="clock arrival class: launch (late) after capture (early) by more, less the common path, ps")
    parser.add_argument("--wire-share", type=float, default=0.25, help="wire class: wire and buffer delay over cell delay")
    parser.add_argument("--fanout", type=int, default=16, help="wire class: largest fanout on the path")
    parser.add_argument("--output", help="report file (default: standard output)")
    args = parser.parse_args()

    print(f"period analysis: reading {args.paths}", file=sys.stderr)
    rows = read_paths(args.paths)
    if not rows:
        sys.exit("period analysis: FAIL, no paths in the file")
    failing = [row for row in rows if row["slack_ps"] < args.target]
    out = open(args.output, "w") if args.output else sys.stdout

    def line(text=""):
        print(text, file=out)

    line(f"paths read: {len(rows)}, below {args.target:+.0f} ps: {len(failing)}")
    line(f"worst slack {min(row['slack_ps'] for row in rows):.1f} ps, "
         f"total below target {sum(row['slack_ps'] - args.target for row in failing):.1f} ps")
    line()

    # Histogram
    line("slack histogram (ps, paths)")
    bins = collections.Counter(int((row["slack_ps"] // 10) * 10) for row in rows)
    largest = max(bins.values())
    for low in sorted(bins):
        bar = "#" * max(1, round(50 * bins[low] / largest))
        line(f"  {low:+5d} .. {low + 10:+5d}  {bins[low]:6d}  {bar}")
    line()

    # Causes with the share that Vt and the wires could give back
    for row in failing:
        row["cause"] = cause_of(row, args.skew, args.wire_share, args.fanout)
        row["need"] = args.target - row["slack_ps"]
        row["vt"] = (1.0 - SLVT_FACTOR) * row["lvt_delay_ps"]
    line("causes of the paths below target")
    line(f"  {'cause':30s} {'paths':>6s} {'worst':>7s} {'need':>6s} {'depth':>6s} {'slvt':>5s} {'wire':>6s} {'buffer':>6s} {'vt':>5s} {'vt ok':>6s}")
    for key, title in CAUSES:
        group = [row for row in failing if row["cause"] == key]
        if not group:
            continue
        count = len(group)
        worst = min(row["slack_ps"] for row in group)
        need = max(row["need"] for row in group)
        depth = sum(row["cells"] for row in group) / count
        slvt = sum(row["slvt_cells"] / max(1, row["cells"]) for row in group) / count
        wire = sum(row["wire_delay_ps"] for row in group) / count
        buffer = sum(row["buffer_delay_ps"] for row in group) / count
        vt = sum(row["vt"] for row in group) / count
        vt_ok = sum(1 for row in group if row["vt"] >= row["need"])
        line(f"  {title:30s} {count:6d} {worst:7.1f} {need:6.1f} {depth:6.1f} {slvt:5.0%} {wire:6.1f} {buffer:6.1f} {vt:5.1f} {vt_ok:6d}")
    line("  (need: largest slack to find; vt: mean delay that SLVT in place of the path's LVT cells gives back;")
    line("   vt ok: paths that Vt alone could close)")
    line()

    # Units
    line("paths below target by start and end unit")
    pairs = collections.Counter((unit_family(row["start"]), unit_family(row["end"])) for row in failing)
    for (start, end), count in pairs.most_common(20):
        worst = min(row["slack_ps"] for row in failing if (unit_family(row["start"]), unit_family(row["end"])) == (start, end))
        line(f"  {count:6d}  {worst:7.1f}  {start} -> {end}")
    line()

    # Register pairs
    line("paths below target by register pair (indices folded)")
    groups = collections.defaultdict(list)
    for row in failing:
        groups[(register_family(row["start"]), register_family(row["end"]))].append(row)
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), min(row["slack_ps"] for row in item[1])))
    line(f"  {'paths':>6s} {'worst':>7s} {'cells':>5s} {'slvt':>5s} {'vt':>5s} {'fanout':>6s} {'path um':>7s} cause  start -> end")
    for (start, end), group in ranked[:30]:
        count = len(group)
        worst = min(row["slack_ps"] for row in group)
        cells = max(row["cells"] for row in group)
        slvt = sum(row["slvt_cells"] / max(1, row["cells"]) for row in group) / count
        vt = sum(row["vt"] for row in group) / count
        fanout = max(row["max_fanout"] for row in group)
        length = max(row["path_um"] for row in group)
        causes = collections.Counter(row["cause"] for row in group).most_common(1)[0][0]
        line(f"  {count:6d} {worst:7.1f} {cells:5d} {slvt:5.0%} {vt:5.1f} {fanout:6d} {length:7.1f} {causes:6s} {start} -> {end}")
    if out is not sys.stdout:
        out.close()
    print("period analysis: done", file=sys.stderr)


if __name__ == "__main__":
    main()
