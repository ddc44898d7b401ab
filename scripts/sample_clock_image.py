#!/usr/bin/env python3
"""Draw the sample_clk tree over a picture of the routed layout.

The base picture is the die drawn by the open tools (scripts/layout_image.tcl
through make), as wide as the die at a known width in pixels. This script
reads the routed wires of the tree's nets from the DEF and draws them thick
on it with ImageMagick: the root net in red, each repeater's net in orange,
the branch nets in cyan, and rings round the root and the repeaters.

It fails when the DEF holds no repeater or any of the tree's nets has no
wire, so that a picture without the repeaters is never written.
"""

import argparse
import re
import subprocess
import sys


NET = re.compile(r"^\s*- (sample_clk_(?:root|repeater_\d+|branch_\d+)_net)\b")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(met\d|li1)\b")


def fail(message):
    print(f"sample_clock_image: FAIL {message}")
    sys.exit(1)


def read_def(path):
    die = None
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "components":
                match = re.match(r"^\s*- (sample_clk_(?:root|repeater_\d+))\s+\S+.*?\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match:
                    cells[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                match = NET.match(line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                elif line.lstrip().startswith("- "):
                    current = None
                if current is not None:
                    layer = LAYER.search(line)
                    if layer and "RECT" not in line:
                        points = POINT.findall(line)
                        if len(points) == 2:
                            x0, y0 = int(points[0][0]), int(points[0][1])
                            x1 = x0 if points[1][0] == "*" else int(points[1][0])
                            y1 = y0 if points[1][1] == "*" else int(points[1][1])
                            nets[current].append((x0, y0, x1, y1))
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("base_png", help="the die drawn edge to edge")
    parser.add_argument("output_png")
    parser.add_argument("--width", type=int, default=900, help="width of the written picture")
    args = parser.parse_args()

    die, cells, nets = read_def(args.def_file)
    repeaters = sorted(name for name in cells if name.startswith("sample_clk_repeater_"))
    if not repeaters:
        fail(f"no sample_clk repeater in {args.def_file}")
    if "sample_clk_root" not in cells:
        fail(f"no sample_clk_root in {args.def_file}")
    for name in ["sample_clk_root_net"] + [f"{name}_net" for name in repeaters]:
        if not nets.get(name):
            fail(f"{name} has no wire in {args.def_file}")

    x_low, y_low, x_high, y_high = die
    size = subprocess.run(["identify", "-format", "%w %h", args.base_png],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / (x_high - x_low)

    def pixel(x, y):
        return (x - x_low) * scale, height - (y - y_low) * scale

    drawing = ["fill none", "stroke-linecap round"]
    colours = [("sample_clk_branch_", "#00e5ff", 3), ("sample_clk_repeater_", "#ff9d00", 5),
               ("sample_clk_root_net", "#ff2020", 5)]
    counts = {}
    for prefix, colour, stroke in colours:
        drawing += [f"stroke {colour}", f"stroke-width {stroke}"]
        for name, segments in sorted(nets.items()):
            if not name.startswith(prefix):
                continue
            counts[prefix] = counts.get(prefix, 0) + 1
            for x0, y0, x1, y1 in segments:
                px0, py0 = pixel(x0, y0)
                px1, py1 = pixel(x1, y1)
                drawing.append(f"line {px0:.1f},{py0:.1f} {px1:.1f},{py1:.1f}")
    drawing += ["stroke white", "stroke-width 3"]
    for name in ["sample_clk_root"] + repeaters:
        px, py = pixel(*cells[name])
        drawing.append(f"circle {px:.1f},{py:.1f} {px + 14:.1f},{py:.1f}")
    subprocess.run(["convert", args.base_png, "-draw", "\n".join(drawing), "-resize", f"{args.width}x",
                    "-colors", "64", args.output_png], check=True)
    print(f"sample_clock_image: wrote {args.output_png}: root net, {len(repeaters)} repeater nets, "
          f"{counts.get('sample_clk_branch_', 0)} branch nets")


if __name__ == "__main__":
    main()
