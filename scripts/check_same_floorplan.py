#!/usr/bin/env python3
"""Same floorplan check."""
import argparse
import re
import sys
import time

STRAP_LAYERS = ("met4", "met5")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
PREFIX = "check_same_floorplan:"


class DefError(Exception):
    pass


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


def statements(lines, section):
    words = []
    start = None
    for number, line in lines:
        if line.startswith("END " + section):
            if words:
                raise DefError(f"line {number}: END {section} inside a statement")
            return
        if start is None:
            start = number
        words += line.split()
        if words and words[-1] == ";":
            yield start, words[:-1]
            words = []
            start = None
    raise DefError(f"END {section} not found")


def read_components(lines, design, block_masters):
    count = 0
    for number, words in statements(lines, "COMPONENTS"):
        count += 1
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"line {number}: component not understood")
        name, master = words[1], words[2]
        if not block_masters.search(master):
            continue
        place = None
        clauses = " ".join(words[3:]).split("+")
        if clauses[0].strip():
            raise DefError(f"line {number}: {name} has '{clauses[0].strip()}' before its first '+'")
        for clause in clauses[1:]:
            items = clause.split()
            if items[0] in PLACEMENTS:
                x, y = point(items, 1)
                place = (items[0], x, y, items[5])
            elif items[0] == "UNPLACED":
                place = ("UNPLACED", 0, 0, "N")
            elif items[0] not in ("SOURCE", "WEIGHT"):
                raise DefError(f"line {number}: {name} has '+ {items[0]}', which the check does not read")
        design["blocks"][name] = (master,) + (place or ("UNPLACED", 0, 0, "N"))
    return count


def read_pins(lines, design):
    count = 0
    for number, words in statements(lines, "PINS"):
        count += 1
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"line {number}: pin not understood")
        name = words[1]
        fields = {"DIRECTION": None, "USE": "SIGNAL"}
        ports = []
        shapes = []
        for clause in " ".join(words[2:]).split(" + "):
            items = clause.strip("+ ").split()
            if not items:
                continue
            key = items[0]
            if key in ("DIRECTION", "USE") and len(items) == 2:
                fields[key] = items[1]
            elif key in ("NET", "SPECIAL"):
                continue
            elif key == "PORT" and len(items) == 1:
                if shapes:
                    ports.append(shapes)
                shapes = []
            elif key == "LAYER":
                at = items.index("(")
                (x0, y0), (x1, y1) = point(items, at), point(items, at + 4)
                shapes.append(["LAYER", " ".join(items[1:at]), x0, y0, x1, y1])
            elif key in PLACEMENTS and len(items) == 6:
                x, y = point(items, 1)
                if not shapes:
                    raise DefError(f"line {number}: pin {name} is placed before any shape")
                shapes.append(["PLACE", key, x, y, items[5]])
            else:
                raise DefError(f"line {number}: pin {name} has '+ {clause}', which the check does not read")
        if shapes:
            ports.append(shapes)

        # pair each shape with the placement of its port
        placed_ports = []
        for port in ports:
            places = [item[1:] for item in port if item[0] == "PLACE"]
            if len(places) != 1:
                raise DefError(f"line {number}: a port of pin {name} has {len(places)} placements")
            placed_ports += [(item[1], tuple(item[2:]), tuple(places[0])) for item in port if item[0] == "LAYER"]
        design["pins"][name] = (fields["DIRECTION"], fields["USE"], tuple(sorted(placed_ports)))
    return count


def wire_rects(items, number):
    layer, width = items[0], int(items[1])
    index = 2
    while index < len(items) and items[index] == "+":
        index += 3
    points = []
    while index < len(items):
        if items[index] == "(":
            if items[index + 3] != ")":
                raise DefError(f"line {number}: point with an extension or a bad form")
            x = points[-1][0] if items[index + 1] == "*" else int(items[index + 1])
            y = points[-1][1] if items[index + 2] == "*" else int(items[index + 2])
            points.append((x, y))
            index += 4
        elif re.fullmatch(r"[A-Za-z_][\w.]*", items[index]) and points:
            index += 1
        else:
            raise DefError(f"line {number}: '{items[index]}' not understood in a special wire")
    rects = []
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y0 == y1:
            rects.append((layer, width, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
        elif x0 == x1:
            rects.append((layer, width, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        else:
            raise DefError(f"line {number}: diagonal special wire")
    return rects


def read_special_nets(lines, design):
    die = design["die"]
    count = 0
    net = None
    for number, line in lines:
        words = line.split()
        if line.startswith("END SPECIALNETS"):
            return count
        if not words:
            continue
        if words[-1] == ";":
            words = words[:-1]
        if not words:
            continue
        if words[0] == "-":
            count += 1
            net = words[1]
            use = re.search(r"\+ USE (\w+)", line)
            design["special"][net] = use.group(1) if use else None
            if "+ ROUTED" in line or "+ FIXED" in line or "+ RECT" in line:
                raise DefError(f"line {number}: wiring on the net line of {net}, which the check does not read")
            continue
        if net is None:
            raise DefError(f"line {number}: special wire before any net")
        if words[:2] == ["+", "USE"] and len(words) == 3:
            design["special"][net] = words[2]
            continue
        if words[:1] == ["NEW"]:
            items = words[1:]
        elif words[:1] == ["+"] and words[1:2] and words[1] in ("ROUTED", "FIXED", "COVER"):
            items = words[2:]
        else:
            raise DefError(f"line {number}: '{line.strip()}' not understood")
        if len(items) < 2 or not items[1].isdigit():
            raise DefError(f"line {number}: '{line.strip()}' has no layer and width")
        if items[0] not in STRAP_LAYERS:
            continue

        # keep segments that touch the die edge
        for layer, width, (x0, y0, x1, y1) in wire_rects(items, number):
            ends = (x0 == die[0]) + (y0 == die[1]) + (x1 == die[2]) + (y1 == die[3])
            if ends:
                design["straps"].setdefault(net, {})[(layer, width, (x0, y0, x1, y1))] = ends
    raise DefError("END SPECIALNETS not found")


def read_def(path, block_masters):
    design = {"units": None, "die": None, "rows": [], "blocks": {}, "pins": {}, "special": {}, "straps": {}}
    found = {}
    started = time.time()
    print(f"{PREFIX} reading {path}", flush=True)
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            if line[:1] == " ":
                continue
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                corners = [point(words, index) for index in range(1, len(words) - 1, 4)]
                xs, ys = [x for x, _ in corners], [y for _, y in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                design["die_points"] = tuple(corners)
            elif key == "ROW":
                match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", " ".join(words))
                if not match:
                    raise DefError(f"line {number}: row not understood")
                site, x, y, _, across, up, step_x, step_y = match.groups()
                x, y = int(x), int(y)
                design["rows"].append((site, x, y, x + int(across) * int(step_x), y + (int(up) - 1) * int(step_y)))
            elif key in ("COMPONENTS", "PINS", "SPECIALNETS"):
                if key == "SPECIALNETS" and design["die"] is None:
                    raise DefError("SPECIALNETS comes before DIEAREA")
                reader = {"COMPONENTS": lambda: read_components(lines, design, block_masters),
                          "PINS": lambda: read_pins(lines, design),
                          "SPECIALNETS": lambda: read_special_nets(lines, design)}[key]
                count = reader()
                if count != int(words[1]):
                    raise DefError(f"{key} declares {words[1]} items and holds {count}")
                found[key] = count
                print(f"{PREFIX}   {key}: {count} items, line {number}, {time.time() - started:.1f} s", flush=True)
            if len(found) == 3:
                break

    # report missing sections
    missing = [key for key in ("COMPONENTS", "PINS", "SPECIALNETS") if key not in found]
    missing += [key for key in ("units", "die") if design[key] is None]
    missing += ["ROW"] if not design["rows"] else []
    if missing:
        raise DefError(f"{path} has no {', '.join(missing)}")
    rows = design["rows"]
    design["core"] = (" ".join(sorted({row[0] for row in rows})), min(row[1] for row in rows), min(row[2] for row in rows),
                      max(row[3] for row in rows), max(row[4] for row in rows))
    print(f"{PREFIX}   read in {time.time() - started:.1f} s", flush=True)
    return design


def um(values, units):
    return " ".join(f"{value / units:.4f}".rstrip("0").rstrip(".") for value in values)


def compare(reference, new):
    failures = []

    def fail(message):
        failures.append(message)
        print(f"{PREFIX} FAIL {message}", flush=True)

    units = reference["units"]
    if new["units"] != units:
        fail(f"DEF units {new['units']}, the reference has {units}")
    if new["die_points"] != reference["die_points"]:
        outline = lambda design: " ".join(f"({um(corner, units)})" for corner in design["die_points"])
        fail(f"die area {outline(new)}, the reference has {outline(reference)}")
    if new["core"] != reference["core"]:
        outline = lambda design: f"{design['core'][0]} rows from ({um(design['core'][1:3], units)}) to ({um(design['core'][3:], units)})"
        fail(f"core has {outline(new)}, the reference has {outline(reference)}")

    # compare pins
    for name in sorted(set(reference["pins"]) | set(new["pins"])):
        old, now = reference["pins"].get(name), new["pins"].get(name)
        if old is None or now is None:
            fail(f"pin {name} is {'missing from the new DEF' if now is None else 'not in the reference'}")
            continue
        for label, index in (("direction", 0), ("use", 1)):
            if old[index] != now[index]:
                fail(f"pin {name} {label} {now[index]}, the reference has {old[index]}")
        describe = lambda shape: f"{shape[0]} ({um(shape[1], units)}) {shape[2][0]} at ({um(shape[2][1:3], units)}) {shape[2][3]}"
        for shape in sorted(set(old[2]) - set(now[2])):
            fail(f"pin {name} shape {describe(shape)} is missing from the new DEF")
        for shape in sorted(set(now[2]) - set(old[2])):
            fail(f"pin {name} shape {describe(shape)} is not in the reference")

    # compare blocks
    for name in sorted(set(reference["blocks"]) | set(new["blocks"])):
        old, now = reference["blocks"].get(name), new["blocks"].get(name)
        if old != now:
            describe = lambda item: "absent" if item is None else f"{item[0]} {item[1]} at ({um(item[2:4], units)}) {item[4]}"
            fail(f"block {name} is {describe(now)}, the reference has {describe(old)}")

    # compare strap ends
    supplies = sorted(net for net, use in reference["special"].items() if use in ("POWER", "GROUND"))
    for net in sorted(set(supplies) | {net for net, use in new["special"].items() if use in ("POWER", "GROUND")}):
        old, now = reference["straps"].get(net, {}), new["straps"].get(net, {})
        for layer, width, rect in sorted(set(old) - set(now)):
            fail(f"{net} strap end {layer} {width / units:g} um ({um(rect, units)}) is missing from the new DEF")
        for layer, width, rect in sorted(set(now) - set(old)):
            fail(f"{net} strap end {layer} {width / units:g} um ({um(rect, units)}) is not in the reference")
    return failures, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_def")
    parser.add_argument("new_def")
    parser.add_argument("--block-masters", default=r"^sky130_sram_", help="regular expression for macro masters")
    args = parser.parse_args()
    block_masters = re.compile(args.block_masters)

    started = time.time()
    designs = []
    for path in (args.reference_def, args.new_def):
        try:
            designs.append(read_def(path, block_masters))
        except (OSError, ValueError, IndexError, DefError) as error:
            print(f"{PREFIX} FAIL cannot read {path}: {error}")
            sys.exit(f"{PREFIX} 1 failure, nothing compared")
    reference, new = designs

    failures, supplies = compare(reference, new)

    # reject an empty reference, which would prove nothing
    supply_pins = [name for name, pin in reference["pins"].items() if pin[1] in ("POWER", "GROUND")]
    supply_shapes = sum(len(reference["pins"][name][2]) for name in supply_pins)
    straps = sum(len(reference["straps"].get(net, {})) for net in supplies)
    ends = sum(sum(reference["straps"].get(net, {}).values()) for net in supplies)
    for label, amount in (("block", len(reference["blocks"])), ("pin", len(reference["pins"])), ("supply pin", len(supply_pins)),
                          ("supply net", len(supplies)), ("strap end", straps)):
        if not amount:
            print(f"{PREFIX} FAIL the reference has no {label}")
            failures.append(label)

    elapsed = time.time() - started
    if failures:
        sys.exit(f"{PREFIX} {len(failures)} failure{'s' if len(failures) > 1 else ''} in {elapsed:.1f} s")
    print(f"{PREFIX} PASS in {elapsed:.1f} s: die area, core rows, {len(reference['pins'])} pins "
          f"({len(supply_pins)} supply pins with {supply_shapes} shapes), {len(reference['blocks'])} blocks, "
          f"{straps} met4/met5 strap segments reaching the die edge on {', '.join(supplies)} ({ends} strap ends)")


if __name__ == "__main__":
    main()
