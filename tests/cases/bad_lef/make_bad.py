#!/usr/bin/env python3
# Faulty abstract from a good one

import re
import sys


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no pin {name} in the abstract")
    return match


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad.py GOOD.lef BAD.lef")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

    # Close the fourth reserved band in the middle third of its height
    # It lies over W1 and W2 in wasp_sse and over W0 in wasp_sse16.
    m7 = re.search(r"(    LAYER M7 ;\n)((?:\s+RECT [^;]*;\n)+)", text)
    covered = sorted((float(box[0]), float(box[2])) for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", m7.group(2)))
    gaps = [(left[1], right[0]) for left, right in zip(covered, covered[1:]) if right[0] > left[1]]
    band_x0, band_x1 = gaps[3]
    closing = f"     RECT  {band_x0:.3f} {height / 3:.3f} {band_x1:.3f} {2 * height / 3:.3f} ;\n"
    text = text[:m7.end(2)] + closing + text[m7.end(2):]
    print(f"closed the band from {band_x0:.3f} to {band_x1:.3f} um on M7")

    # Move in_valid to the east edge
    block = pin_block(text, "in_valid")
    moved = re.sub(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;", lambda box: f"RECT  {width - 0.084:.3f} {box.group(1)} {width:.3f} {box.group(2)} ;", block.group(0))
    text = text[:block.start()] + moved + text[block.end():]
    print("moved in_valid to the east edge")

    # Put paddr[3] on M4
    block = pin_block(text, "paddr[3]")
    text = text[:block.start()] + block.group(0).replace("LAYER M5 ;", "LAYER M4 ;") + text[block.end():]
    print("put paddr[3] on M4")

    # Drop the M3 obstruction
    text, count = re.subn(r"    LAYER M3 ;\n(?:\s+RECT [^;]*;\n)+", "", text)
    if count != 1:
        sys.exit("no M3 obstruction in the abstract")
    print("dropped the M3 obstruction")

    # Drop the pin scan_out[15]
    block = pin_block(text, "scan_out[15]")
    text = text[:block.start()] + text[block.end():]
    print("dropped the pin scan_out[15]")

    # Add a statement that the check does not know
    text = re.sub(r"(  SIZE [^;]*;\n)", r"\1  PROPERTY bad_case 1 ;\n", text, count=1)
    print("added an unknown statement")

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
