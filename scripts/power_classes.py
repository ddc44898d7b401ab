#!/usr/bin/env python3
"""Power by cell class."""
import argparse
import csv
import re
import sys

# Classes in report order: name, test on (instance, cell)
CLASSES = [
    ("spare cells", lambda i, c: i.startswith("spare_")),
    ("SRAM macros (clock pins and outputs)", lambda i, c: c.startswith("sky130_sram_")),
    ("macro clock gates", lambda i, c: "lclkp" in c and re.search(r"_mem\d*\..*u_macro_gate", i)),
    ("read-data clock gates", lambda i, c: "lclkp" in c and re.search(r"_mem\d*\..*u_data_gate", i)),
    ("register clock gates and copies", lambda i, c: "lclkp" in c),
    ("core_clk trunk cells and pairs", lambda i, c: re.match(r"clock_trunk_(port|\d+)(_twin)?$", i)),
    ("core_clk taps", lambda i, c: re.match(r"clock_tap_\d+$", i)),
    ("core_clk leaf inverters", lambda i, c: re.match(r"clock_leaf_\d+$", i)),
    ("core_clk leaf buffers", lambda i, c: re.search(r"clock_leaf_buffer_\d+$", i)),
    ("core_clk SRAM clock buffers", lambda i, c: re.match(r"clock_leaf_sram_\d+$", i)),
    ("clock delay cells", lambda i, c: re.match(r"clock_(trunk|leaf|balance)_pad_", i)),
    ("pclk and sample_clk trees", lambda i, c: re.match(r"(pclk|sample_clk)_", i)),
    ("registers", lambda i, c: re.search(r"__(s?df|s?edf|dl)", c)),
    ("timing-driven placement buffers", lambda i, c: i.startswith("rebuffer")),
    ("port, slew and hold buffers", lambda i, c: re.match(r"(input|output|load_slew|hold|remap|split|wire)\d", i)),
    ("fill, decap, taps and diodes", lambda i, c: re.search(r"__(fill|decap|tapvpwrvgnd|diode)", c)),
    ("data logic", lambda i, c: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance power table of sign-off (power/instances.tsv)")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="fixed charge of each SRAM macro")
    parser.add_argument("--label", default="", help="column label")
    parser.add_argument("--csv", help="write the table as CSV too")
    args = parser.parse_args()

    totals = {name: 0.0 for name, _ in CLASSES}
    counts = {name: 0 for name, _ in CLASSES}
    macros = 0
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_classes: FAIL {args.table} has no instance table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_classes: FAIL cannot read line {rows + 2}: {line.strip()}")
            instance, cell, total = fields[0], fields[1], float(fields[-1])
            for name, test in CLASSES:
                if test(instance, cell):
                    totals[name] += total * 1e3
                    counts[name] += 1
                    break
            if cell.startswith("sky130_sram_"):
                macros += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_classes: FAIL {args.table} lists no instance")

    fixed = macros * args.macro_mw
    total = sum(totals.values()) + fixed
    lines = [("SRAM fixed charge", macros, fixed)] + [(name, counts[name], totals[name]) for name, _ in CLASSES]
    print(f"power_classes: {rows} instances in {args.table}")
    print(f"{'class':40s} {'cells':>7s} {'mW':>8s}")
    for name, count, value in lines:
        print(f"{name:40s} {count:7d} {value:8.2f}")
    print(f"{'total':40s} {rows:7d} {total:8.2f}")
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["class", "cells", args.label or "mW"])
            for name, count, value in lines:
                writer.writerow([name, count, f"{value:.3f}"])
            writer.writerow(["total", rows, f"{total:.3f}"])


if __name__ == "__main__":
    main()
