#!/usr/bin/env python3
"""Pins of a block abstract by edge."""
import argparse
import re
import sys
import textwrap

EDGES = ["west", "south", "east", "north"]
TOLERANCE = 0.001
START_MARK = ".. pin table start"
END_MARK = ".. pin table end"


class AbstractError(Exception):
    pass


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", text, re.M | re.S)
    if not macro:
        raise AbstractError(f"no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise AbstractError(f"macro {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        kind = direction.group(1).lower() if direction else "unknown"
        if use and use.group(1) in ("POWER", "GROUND"):
            kind = use.group(1).lower()
        shapes = []
        for port in re.finditer(r"^\s*PORT\b(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = [w for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                    if layer is None or len(numbers) < 4:
                        raise AbstractError(f"pin {pin_name}: cannot read '{line.strip()}'")
                    shapes.append((layer, *(float(v) for v in numbers[-4:])))
                elif words[0] not in ("CLASS", "WIDTH"):
                    raise AbstractError(f"pin {pin_name}: cannot read '{line.strip()}'")
        if not shapes:
            raise AbstractError(f"pin {pin_name} has no rectangle")
        if len(re.findall(r"\bRECT\b", pin_body)) != len(shapes):
            raise AbstractError(f"pin {pin_name} has a rectangle outside its ports")
        pins.append((pin_name, kind, shapes))
    if not pins:
        raise AbstractError(f"macro {name} has no PIN")
    declared = len(re.findall(r"^\s*PIN\s+\S+", body, re.M))
    if declared != len(pins):
        raise AbstractError(f"macro {name} declares {declared} pins and {len(pins)} of them could be read")
    return name, width, height, pins


# Edge that a shape touches, exactly one
def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touched = []
    if abs(x0) < TOLERANCE:
        touched.append("west")
    if abs(y0) < TOLERANCE:
        touched.append("south")
    if abs(x1 - width) < TOLERANCE:
        touched.append("east")
    if abs(y1 - height) < TOLERANCE:
        touched.append("north")
    return touched


def bus_label(base, indices):
    if indices == [None]:
        return base
    indices = sorted(indices, reverse=True)
    runs = []
    for index in indices:
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = [f"{high}:{low}" if high != low else f"{high}" for high, low in runs]
    return f"{base}[{','.join(parts)}]"


# Group the shapes into rows: one row for each bus, edge and layer, split
# where the pins along the edge are more than gap apart
def pin_rows(width, height, pins, gap):
    groups = {}
    errors = []
    for pin_name, kind, shapes in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_name)
        base, index = (match.group(1), int(match.group(2))) if match else (pin_name, None)
        for shape in shapes:
            touched = edge_of(shape, width, height)
            if len(touched) != 1:
                where = "no edge" if not touched else " and ".join(touched)
                errors.append(f"pin {pin_name} on {shape[0]} at ({shape[1]}, {shape[2]}) "
                              f"to ({shape[3]}, {shape[4]}) lies on {where}")
                continue
            edge = touched[0]
            low, high = (shape[1], shape[3]) if edge in ("south", "north") else (shape[2], shape[4])
            groups.setdefault((edge, base, shape[0], kind), []).append((low, high, index))
    if errors:
        raise AbstractError("\n".join(errors))

    rows = []
    for (edge, base, layer, kind), spans in groups.items():
        spans.sort()
        clusters = [[spans[0]]]
        for span in spans[1:]:
            if span[0] - clusters[-1][-1][1] > gap:
                clusters.append([])
            clusters[-1].append(span)
        for cluster in clusters:
            indices = sorted({s[2] for s in cluster}, key=lambda i: -1 if i is None else i)
            rows.append({
                "edge": edge, "pins": bus_label(base, indices), "kind": kind, "layer": layer,
                "shapes": len(cluster), "low": cluster[0][0], "high": max(s[1] for s in cluster),
            })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["pins"]))
    return rows


def text_table(rows):
    header = ("edge", "pins", "direction", "layer", "shapes", "from um", "to um")
    lines = [header] + [(r["edge"], r["pins"], r["kind"], r["layer"], str(r["shapes"]),
                         f"{r['low']:.2f}", f"{r['high']:.2f}") for r in rows]
    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
    return "\n".join("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(line)).rstrip()
                     for line in lines)


def rst_table(rows, lef, build):
    source = f"the abstract of {build}" if build else "the abstract"
    caption = (f"Generated by ``scripts/pin_table.py`` from {source} (``{lef}``). "
               "Positions run along the edge, x on the south and north edges and y on the "
               "west and east edges, from the block's lower left corner.")
    lines = [START_MARK, ""] + textwrap.wrap(caption, 76) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Pins",
        "     - Direction",
        "     - Layer",
        "     - Shapes",
        "     - From (um)",
        "     - To (um)",
    ]
    for row in rows:
        lines += [
            f"   * - {row['edge']}",
            f"     - ``{row['pins']}``",
            f"     - {row['kind']}",
            f"     - {row['layer']}",
            f"     - {row['shapes']}",
            f"     - {row['low']:,.2f}",
            f"     - {row['high']:,.2f}",
        ]
    lines += ["", END_MARK]
    return "\n".join(lines) + "\n"


def update_document(path, block):
    text = open(path).read()
    start = text.find(START_MARK)
    end = text.find(END_MARK)
    if start < 0 or end < start:
        raise AbstractError(f"{path} has no '{START_MARK}' ... '{END_MARK}' block")
    end += len(END_MARK) + 1
    with open(path, "w") as handle:
        handle.write(text[:start] + block + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--update", metavar="DOC", help="replace the pin table block in DOC")
    parser.add_argument("--build", help="build that the abstract comes from, for the caption")
    parser.add_argument("--gap", type=float, default=100.0,
                        help="split a bus where its pins are further apart than this, in um")
    args = parser.parse_args()

    print(f"pin_table: reading {args.lef}", file=sys.stderr)
    try:
        macro, width, height, pins = read_abstract(args.lef)
        rows = pin_rows(width, height, pins, args.gap)
    except AbstractError as error:
        for line in str(error).splitlines():
            print(f"pin_table: FAIL: {line}", file=sys.stderr)
        return 1
    shapes = sum(len(pin[2]) for pin in pins)
    print(f"pin_table: {macro} {width} x {height} um, {len(pins)} pins, {shapes} shapes, "
          f"{len(rows)} rows", file=sys.stderr)

    if args.update:
        try:
            update_document(args.update, rst_table(rows, args.lef, args.build))
        except (AbstractError, OSError) as error:
            print(f"pin_table: FAIL: {error}", file=sys.stderr)
            return 1
        print(f"pin_table: wrote the table into {args.update}", file=sys.stderr)
    elif args.rst:
        sys.stdout.write(rst_table(rows, args.lef, args.build))
    else:
        print(text_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
