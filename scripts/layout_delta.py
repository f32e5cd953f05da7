#!/usr/bin/env python3
# Cells, nets and masks that a change alters

import argparse
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]


def read(path):
    """Components and the pins and wiring of each regular net of a DEF."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for statement in re.findall(r"^\s+- (.*?);", section.group(1), re.S | re.M):
        fields = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[fields[0]] = (fields[1], place.groups() if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    for statement in re.findall(r"^\s+- (.*?;)[ \t]*$", section.group(1), re.S | re.M):
        name = statement.split()[0].replace("\\", "")
        head, _, wiring = statement.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        segments = tuple(sorted(" ".join(line.split()) for line in re.split(r"\bNEW\b", wiring) if line.strip()))
        nets[name] = (pins, segments)
    return components, nets


def masks(segments):
    """Routing and cut layers that a net's wiring draws on."""
    found = set()
    for segment in segments:
        fields = segment.split()
        if fields and fields[0] in ROUTING:
            found.add(fields[0])
        for via in re.findall(r"\b(?:VIA|via)(\d)_?(\d)", segment):
            low, high = int(via[0]), int(via[1])
            found.update([f"M{low}", f"V{low}", f"M{high}"])
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a changed layout with its start: cells, nets and masks")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--nets", help="list of the nets that the change means to alter; any other changed net fails")
    parser.add_argument("--output", help="write the record here too")
    args = parser.parse_args()

    start_cells, start_nets = read(args.start)
    final_cells, final_nets = read(args.final)
    lines = []
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
    lines.append(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, of {len(start_cells)}")

    changed = []
    altered = set()
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, ((), ()))
        after = final_nets.get(name, ((), ()))
        if before == after:
            continue
        old_masks, new_masks = masks(before[1]), masks(after[1])
        if before[1] != after[1]:
            altered |= old_masks | new_masks
        pins_changed = "pins changed" if before[0] != after[0] else "pins kept"
        wire = "rerouted" if before[1] and after[1] and before[1] != after[1] else ("wire removed" if before[1] and not after[1] else ("routed" if after[1] and not before[1] else "wire kept"))
        changed.append(name)
        lines.append(f"net {name}: {len(before[0])} -> {len(after[0])} pins, {pins_changed}, {wire}, layers {','.join(sorted(old_masks)) or '-'} -> {','.join(sorted(new_masks)) or '-'}")
    order = ROUTING[:1] + [layer for pair in zip(CUTS, ROUTING[1:]) for layer in pair]
    lines.append(f"nets changed: {len(changed)}")
    lines.append("masks altered: " + (", ".join(layer for layer in order if layer in altered) or "none"))
    lines.append("masks kept: " + ", ".join(layer for layer in order if layer not in altered))

    failures = []
    if args.nets:
        with open(args.nets) as handle:
            meant = {line.strip() for line in handle if line.strip()}
        for name in sorted(set(changed) - meant):
            failures.append(f"net {name} changed, but the change does not name it")
        for name in sorted(meant - set(changed)):
            failures.append(f"net {name} is named by the change, but did not change")
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines + [f"FAIL: {failure}" for failure in failures]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
