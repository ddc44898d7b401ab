#!/usr/bin/env python3
"""Hand-off timing check."""
import argparse
import json
import math
import pathlib
import re
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ["func", "shift"]

# The fresh session reads the same netlist, parasitics and timer settings as
# the session that wrote the constraints, so every figure must agree to the
# last digit written, bar rounding.
BLOCK_TOLERANCE_NS = 0.001

# Sign-off extracts the layout again, and the hand-off parasitics are the
# flow's own extraction, so the worst slacks differ by up to this much.
# Constraints made and timed on sign-off's extraction are held to the
# block tolerance instead (--signoff-tolerance).
SIGNOFF_TOLERANCE_NS = 0.25

LINE = re.compile(r"^(wns|port) (max|min) ?(\S+)? (-?\d+\.\d+|none)$")


def read_slacks(path):
    if not path.is_file():
        raise SystemExit(f"check_handoff_timing: {path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"check_handoff_timing: {path}:{number}: cannot read '{line}'")
        kind, side, name, value = match.groups()
        if (kind == "wns") != (name is None):
            raise SystemExit(f"check_handoff_timing: {path}:{number}: cannot read '{line}'")
        figures[(kind, side, name or "")] = None if value == "none" else float(value)
    for side in ("max", "min"):
        if figures.get(("wns", side, "")) is None:
            raise SystemExit(f"check_handoff_timing: {path}: no worst {side} slack")
    if not any(kind == "port" for kind, _, _ in figures):
        raise SystemExit(f"check_handoff_timing: {path}: no port figures")
    return figures


def differs(left, right, tolerance):
    if left is None or right is None:
        return left is not right
    return not math.isfinite(left) or not math.isfinite(right) or abs(left - right) > tolerance + 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", type=pathlib.Path, required=True)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--signoff-tolerance", type=float, default=SIGNOFF_TOLERANCE_NS)
    args = parser.parse_args()
    signoff_tolerance = args.signoff_tolerance

    if not args.signoff.is_file():
        raise SystemExit(f"check_handoff_timing: {args.signoff} is missing")
    try:
        signoff = json.loads(args.signoff.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise SystemExit(f"check_handoff_timing: cannot read {args.signoff}: {error}")

    failures = 0
    rows = []
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            if args.only and f"{mode}_{corner}" not in args.only:
                continue
            block = read_slacks(args.block / f"{args.top}_{mode}_{corner}.slacks")
            handoff = read_slacks(args.handoff / f"{mode}_{corner}.slacks")

            # Compare every figure with the block's own
            for key in sorted(set(block) | set(handoff)):
                if key not in block or key not in handoff:
                    print(f"check_handoff_timing: {mode} {corner}: {' '.join(key).strip()} is in one session only")
                    failures += 1
                elif differs(block[key], handoff[key], BLOCK_TOLERANCE_NS):
                    print(f"check_handoff_timing: {mode} {corner}: {' '.join(key).strip()} "
                          f"{block[key]} in the block, {handoff[key]} from the hand-off")
                    failures += 1

            # Compare the worst slacks with sign-off
            for side, check in (("max", "setup"), ("min", "hold")):
                name = f"{check}_slack_{mode}_{corner_name}_ns"
                value = signoff.get(name)
                if not isinstance(value, (int, float)):
                    print(f"check_handoff_timing: {name} is missing from {args.signoff}")
                    failures += 1
                    continue
                fresh = handoff[("wns", side, "")]
                delta = fresh - value
                verdict = "ok" if abs(delta) <= signoff_tolerance + 1e-9 else "FAIL"
                failures += verdict != "ok"
                rows.append(f"{mode:5} {corner:2} {check:5} {block[('wns', side, '')]:8.4f} {fresh:8.4f} "
                            f"{value:8.4f} {delta:+8.4f}  {verdict}")

    print("mode  corner check  block  hand-off sign-off  hand-off - sign-off")
    print("\n".join(rows))
    if failures:
        print(f"check_handoff_timing: FAIL, {failures} figures differ or are missing "
              f"(tolerance {BLOCK_TOLERANCE_NS} ns to the block, {signoff_tolerance} ns to sign-off)")
        return 1
    print(f"check_handoff_timing: PASS, every figure within {BLOCK_TOLERANCE_NS} ns of the block's "
          f"and {signoff_tolerance} ns of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
