#!/usr/bin/env python3
"""Spare cell list for the hand-off."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--used", metavar="MAP", help="spare map whose spares are marked as used")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_list: no COMPONENTS in {args.def_file}")

    # Collect the spare cells with their places
    rows = []
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(spare_\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            rows.append([name, master, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient, status])
        elif re.search(r"-\s+spare_", item):
            sys.exit(f"spare_list: cannot read the place of {item.split()[1]}")
    if not rows:
        sys.exit(f"spare_list: no spare cell in {args.def_file}")

    # Mark the spares that the map uses
    header = ["instance", "master", "x_um", "y_um", "orient", "status"]
    if args.used:
        used = read_used(args.used)
        places = {row[0]: row for row in rows}
        for name, master in used.items():
            if name not in places:
                sys.exit(f"spare_list: {args.used} uses {name}, which is not a spare cell in {args.def_file}")
            if places[name][1] != master:
                sys.exit(f"spare_list: {args.used} takes {name} as {master}, the layout has {places[name][1]}")
        header.append("used")
        for row in rows:
            row.append("yes" if row[0] in used else "no")

    # Write them by cluster
    rows.sort()
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    clusters = {row[0].split("_")[1] for row in rows}
    print(f"spare_list: {len(rows)} spare cells in {len(clusters)} clusters written to {args.csv_file}")
    if args.used:
        print(f"spare_list: {len(used)} marked as used from {args.used}")


def read_used(path):
    """Spare instances and their masters named in a spare map."""
    lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
    used = {}
    for row in csv.DictReader(lines):
        if not row.get("spare") or not row.get("cell"):
            sys.exit(f"spare_list: cannot read a spare and its cell in {path}: {row}")
        if row["spare"] in used:
            sys.exit(f"spare_list: {path} uses {row['spare']} twice")
        used[row["spare"]] = row["cell"]
    if not used:
        sys.exit(f"spare_list: no spare in {path}")
    return used


if __name__ == "__main__":
    main()
