#!/usr/bin/env python3
# Output port removal from a flat netlist

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_output.py NETLIST TOP PORT OUTPUT")
    source, top, port, target = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module {top} in {source}")
    prefix = text[:start.start()]
    text = text[start.start():]
    header_end = text.index(";")
    header = text[:header_end]

    # Drop the port from the module's port list
    names = re.compile(r"(\(|,)\s*\\?" + re.escape(port) + r"\s*(?=,|\))")
    new_header, count = names.subn(lambda match: match.group(1), header, count=1)
    new_header = re.sub(r"\(\s*,", "(", new_header)
    new_header = re.sub(r",\s*,", ",", new_header)
    new_header = re.sub(r",\s*\)", ")", new_header)
    if count != 1:
        sys.exit(f"port {port} not found in the port list of {source}")

    # Keep its nets as wires
    body = text[header_end:]
    body_end = re.search(r"^endmodule", body, re.M).start()
    body, rest = body[:body_end], body[body_end:]
    body, declared = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
    if declared != 1:
        sys.exit(f"no output declaration of {port} in {source}")
    open(target, "w").write(prefix + new_header + body + rest)
    print(f"wrote {target} without the output {port}")


if __name__ == "__main__":
    main()
