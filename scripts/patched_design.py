#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

The copy holds the RTL, the testbench and the model with an ECO's patches
applied. Its description names the copied files, and keeps the test data,
the specification and the flow of the project.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.copy.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {prefix}")


if __name__ == "__main__":
    main()
