#!/usr/bin/env python3
"""Timing model check."""
import argparse
import pathlib
import re
import sys

# The model's tables are interpolated between characterised loads and
# slews, so a few picoseconds apart from the block are expected. A missing
# derate moves an arc by 50 ps or more.
TOLERANCE_NS = 0.010

LINE = re.compile(r"^(\S+) (max|min) (-?\d+\.\d+)$")


def read_arcs(path):
    if not path.is_file():
        raise SystemExit(f"check_model_arcs: {path} is missing")
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"check_model_arcs: {path}:{number}: cannot read '{line}'")
        arcs[match.group(1), match.group(2)] = float(match.group(3))
    if not arcs:
        raise SystemExit(f"check_model_arcs: {path} holds no arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0
    print("corner port            check  block    model   model - block")
    for corner in args.corners:
        block = read_arcs(args.dir / f"block_{corner}.arcs")
        model = read_arcs(args.dir / f"model_{corner}.arcs")
        if set(block) != set(model):
            print(f"check_model_arcs: {corner}: the block and the model list other arcs")
            failures += 1
        for key in sorted(set(block) & set(model)):
            port, side = key
            delta = model[key] - block[key]
            verdict = "ok" if abs(delta) <= TOLERANCE_NS + 1e-9 else "FAIL"
            failures += verdict != "ok"
            check = "setup" if side == "max" else "hold"
            print(f"{corner:6} {port:15} {check:6} {block[key]:8.4f} {model[key]:8.4f} {delta:+8.4f}  {verdict}")
    if failures:
        print(f"check_model_arcs: FAIL, {failures} arcs differ by more than {TOLERANCE_NS} ns or are missing")
        return 1
    print(f"check_model_arcs: PASS, every arc within {TOLERANCE_NS} ns of the block's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
