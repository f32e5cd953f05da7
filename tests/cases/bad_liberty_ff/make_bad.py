#!/usr/bin/env python3
# Fast corner timing model with two hold faults

import re
import sys

# The early clock-to-output arc of out_valid is removed, so the early
# arrival falls back on the late arc. The hold arc of in_data[0] is
# lowered by 20 ps, so the model asks for less hold than the block.
EARLY_ARC_PIN = "out_valid"
HOLD_PIN = "in_data[0]"
HOLD_LOWERED_PS = 20.0


def pin_groups(lines, pin):
    """Line spans (first, last) of the timing groups of a pin, with their text."""
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        sys.exit(f"no pin {pin} in the model")
    groups = []
    depth = 0
    group = None
    for index in range(start, len(lines)):
        stripped = lines[index].strip()
        if stripped == "timing() {":
            group = index
            group_depth = depth
        depth += stripped.count("{") - stripped.count("}")
        if group is not None and depth == group_depth:
            groups.append((group, index, "\n".join(lines[group:index + 1])))
            group = None
        if depth == 0:
            return groups
    sys.exit(f"pin {pin} does not close")


def lowered(line):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda value: f"{float(value.group()) - HOLD_LOWERED_PS:.2f}", line)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad.py GOOD.lib BAD.lib")
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")

    # Lower every value of the hold arcs of the input
    holds = [(first, last) for first, last, text in pin_groups(lines, HOLD_PIN) if "timing_type : hold_rising;" in text]
    if not holds:
        sys.exit(f"pin {HOLD_PIN} has no hold arc")
    changed = 0
    for first, last in holds:
        inside = False
        for index in range(first, last + 1):
            if "values(" in lines[index]:
                inside = True
            if inside:
                head, quoted = lines[index].split('"', 1)
                lines[index] = head + '"' + lowered(quoted)
                changed += 1
            if inside and lines[index].rstrip().endswith(");"):
                inside = False
    print(f"lowered the hold arcs of {HOLD_PIN} by {HOLD_LOWERED_PS:.0f} ps on {changed} lines")

    # Remove the early clock-to-output arc of the output
    early = [(first, last) for first, last, text in pin_groups(lines, EARLY_ARC_PIN)
             if "timing_type : rising_edge;" in text and "sdf_cond" in text]
    if len(early) != 1:
        sys.exit(f"pin {EARLY_ARC_PIN} has {len(early)} early clock-to-output arcs, not one")
    first, last = early[0]
    del lines[first:last + 1]
    print(f"removed the early clock-to-output arc of {EARLY_ARC_PIN}, lines {first + 1} to {last + 1}")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
