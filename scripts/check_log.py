#!/usr/bin/env python3
"""Constraint warnings in a flow log."""
import re
import sys

# A constraint that names nothing does nothing, so any such warning fails.
PATTERNS = [
    r"not found",
    r"names nothing",
    r"no match",
    r"matches nothing",
    r"\bSTA-\d+\b.*(?:unknown|ignored)",
]


def main():
    path = sys.argv[1]
    failures = []
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            if any(re.search(pattern, line, re.I) for pattern in PATTERNS):
                failures.append(f"{path}:{number}: {line.rstrip()}")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(f"check_log: {len(failures)} constraint warnings")
    print(f"check_log: no constraint warnings in {path}")


if __name__ == "__main__":
    main()
