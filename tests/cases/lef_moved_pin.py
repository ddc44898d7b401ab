#!/usr/bin/env python3
"""Copy of a block's abstract with one pin moved along its edge."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--pin", default="paddr[3]")
    parser.add_argument("--step", type=float, default=0.46, help="distance in um, one site")
    args = parser.parse_args()

    lines = open(args.lef_in).read().splitlines(keepends=True)
    size = next((re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size:
        sys.exit(f"lef_moved_pin: no SIZE in {args.lef_in}")
    width, height = float(size.group(1)), float(size.group(2))

    # Find the pin's shapes
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", args.pin]), None)
    if start is None:
        sys.exit(f"lef_moved_pin: no pin {args.pin} in {args.lef_in}")
    end = next((i for i in range(start, len(lines)) if lines[i].split() == ["END", args.pin]), None)
    if end is None:
        sys.exit(f"lef_moved_pin: pin {args.pin} has no END in {args.lef_in}")
    rects = [i for i in range(start, end) if RECT.match(lines[i])]
    if not rects:
        sys.exit(f"lef_moved_pin: pin {args.pin} has no RECT in {args.lef_in}")

    # Move each shape along the edge the pin lies on
    x0, y0, x1, y1 = (float(value) for value in RECT.match(lines[rects[0]]).group(2, 3, 4, 5))
    along_y = x0 <= 0.0 or x1 >= width
    dx, dy = (0.0, args.step) if along_y else (args.step, 0.0)
    for i in rects:
        head, *values, tail = RECT.match(lines[i]).groups()
        x0, y0, x1, y1 = (float(value) for value in values)
        lines[i] = f"{head}{x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g}{tail}\n"
    if x1 + dx > width or y1 + dy > height:
        sys.exit(f"lef_moved_pin: pin {args.pin} would leave the outline")

    with open(args.lef_out, "w") as handle:
        handle.writelines(lines)
    print(f"lef_moved_pin: moved pin {args.pin} by {args.step:g} um in {'y' if along_y else 'x'}, "
          f"{len(rects)} shapes, written to {args.lef_out}")


if __name__ == "__main__":
    main()
