#!/usr/bin/env python3
# Wiring of named nets in a DEF

import re


def net_wires(def_path, names):
    """Scale, and the net, layer and path points of each piece of the named
    nets' wiring, with '*' coordinates filled in."""
    with open(def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    pieces = []
    for statement in re.findall(r"^\s+- (.*?;)[ \t]*$", section, re.S | re.M):
        name = statement.split()[0].replace("\\", "")
        if name not in names:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            fields = part.split()
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if fields and points:
                pieces.append((name, fields[0], points))
    return scale, pieces
