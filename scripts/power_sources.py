#!/usr/bin/env python3
"""Supply feed points of the block for sign-off."""
import argparse
import re
import sys


# Centres of the supply pins, which the floorplan puts at the strap ends on
# the die edges
def supply_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for item in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        use = re.search(r"\+ USE (POWER|GROUND)", item)
        if not (name and use):
            continue
        for port in re.split(r"\+ PORT", item):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
            if not (layer and placed):
                continue
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            x = int(placed.group(1)) + (x0 + x1) / 2
            y = int(placed.group(2)) + (y0 + y1) / 2
            pins.setdefault(name.group(1), []).append((layer.group(1), x / units, y / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    pins = supply_pins(args.def_file)
    if not pins:
        sys.exit(f"power_sources: no supply pins in {args.def_file}")
    print("# Feed points at the strap ends on the block edge, written by")
    print("# scripts/power_sources.py from the floorplan DEF")
    for net in sorted(pins):
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(pins[net])]
        lines = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
        print(f"sources.{net} = [")
        print(",\n".join(f"    {line}" for line in lines))
        print("]")
        print(f"power_sources: {net} has {len(pins[net])} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
