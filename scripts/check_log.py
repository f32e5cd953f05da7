#!/usr/bin/env python3
# Layout log check

import re
import sys

# Timer warnings for a constraint whose object matches nothing, and errors
FAILURES = [
    (re.compile(r"\[WARNING STA-\d+\].*\bnot found\b"), "a constraint matches nothing"),
    (re.compile(r"\[WARNING STA-\d+\].*\bno (?:ports|pins|cells|nets|clocks) matched\b", re.I), "a constraint matches nothing"),
    (re.compile(r"\[WARNING STA-\d+\].*\bis dropped\b"), "a constraint matches nothing"),
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "an error"),
    (re.compile(r"^FLOW-ERROR"), "a flow check failed"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    path = sys.argv[1]
    print(f"checking {path}")
    found = 0
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            for pattern, meaning in FAILURES:
                if pattern.search(line):
                    found += 1
                    print(f"{path}:{number}: {meaning}: {line.strip()}")
                    break
    if found:
        sys.exit(f"{path}: {found} lines show a fault")
    print(f"{path}: no unmatched constraint and no error")


if __name__ == "__main__":
    main()
