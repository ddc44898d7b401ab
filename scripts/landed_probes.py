#!/usr/bin/env python3
"""Landed lock_lost probes against a minimum count"""
import re
import sys

LINE = re.compile(r"^LOST landed: fall cycle (\d+) clears (\d+) reads, next cycle (\d+) clears (\d+) reads$")
KINDS = ["clears in the fall's cycle", "reads in the fall's cycle", "clears in the cycle after",
         "reads in the cycle after"]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: landed_probes.py LOG FALL_CLEARS FALL_READS NEXT_CLEARS NEXT_READS")
    minimum = [int(value) for value in sys.argv[2:]]

    # Read the count line of the run
    with open(sys.argv[1]) as log:
        counts = [LINE.match(line.rstrip("\n")) for line in log if line.startswith("LOST landed")]
    if len(counts) != 1 or counts[0] is None:
        print(f"landed_probes: FAIL, {sys.argv[1]} has {len(counts)} count lines, none readable" if not any(counts)
              else f"landed_probes: FAIL, {sys.argv[1]} has {len(counts)} count lines")
        sys.exit(1)
    landed = [int(value) for value in counts[0].groups()]

    # Compare each kind with the minimum
    failed = 0
    for kind, count, least in zip(KINDS, landed, minimum):
        verdict = "ok" if count >= least else "FEWER"
        failed += count < least
        print(f"landed_probes: {kind}: {count}, at least {least}: {verdict}")
    print(f"landed_probes: {'PASS' if failed == 0 else 'FAIL'}, {sys.argv[1]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
