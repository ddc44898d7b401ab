#!/usr/bin/env python3
"""Copy of a block's GDS with one standard cell moved by one site."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", default="vector_tracker")
    parser.add_argument("--master", default="sky130_fd_sc_hd__inv_2")
    parser.add_argument("--near", type=float, nargs=2, default=[2070.0, 460.0], help="x and y in um")
    parser.add_argument("--step", type=float, default=0.46, help="move in x, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_moved_cell: no cell {args.top} in {args.gds_in}")

    # Take the instance of the master nearest the point given
    target = db.DPoint(*args.near)
    best = None
    for instance in top.each_inst():
        if instance.cell.name != args.master:
            continue
        distance = instance.dbbox().center().distance(target)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        sys.exit(f"gds_moved_cell: no {args.master} in {args.top}")
    instance = best[1]
    before = instance.dbbox()
    instance.transform(db.DTrans(args.step, 0.0))
    print(f"gds_moved_cell: {args.master} at {before} moved by {args.step} um to {instance.dbbox()}")
    layout.write(args.gds_out)
    print(f"gds_moved_cell: wrote {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
