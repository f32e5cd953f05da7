#!/usr/bin/env python3
# Timing model with one arc removed

import re
import sys

# The arc that the copy loses: the setup check of in_data[0]
PIN = "in_data[0]"
ARC = "setup_rising"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad.py GOOD.lib BAD.lib")
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")

    # Find the pin, then the timing group of the arc within it
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{PIN}") {{'), None)
    if start is None:
        sys.exit(f"no pin {PIN} in {sys.argv[1]}")
    group = None
    depth = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if line.strip() == "timing() {":
            group = index
        if group is not None and line.strip() == f"timing_type : {ARC};":
            break
        depth += line.count("{") - line.count("}")
        if index > start and depth == 0:
            sys.exit(f"pin {PIN} has no {ARC} arc")

    # Cut the group up to its closing brace
    depth = 0
    for end in range(group, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    del lines[group:end + 1]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"removed the {ARC} arc of {PIN}, lines {group + 1} to {end + 1}, into {sys.argv[2]}")


if __name__ == "__main__":
    main()
