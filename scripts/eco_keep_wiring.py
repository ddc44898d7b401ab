#!/usr/bin/env python3
"""Routed nets of a metal-only change that keep their upper-layer wiring."""
import argparse
import collections
import heapq
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from def_splice import DefError, Layout, connections, read_lines, read_net_list, wiring_start, write_lines  # noqa: E402

# Layers that a kept net's wiring may lose; wiring on via3 and above stays
LOWER = ("li1", "mcon", "met1", "via", "met2", "via2", "met3")
# A branch joins a kept net best on met3, where the net's gates below are
# already joined to its driver; lower windows cost this many um more.
ANCHOR_LAYERS = {"met3": 0, "met2": 100, "met1": 200}
ANCHOR_LENGTH = 1.0
ANCHOR_MARGIN = 0.4


def read_tech(path):
    """Default widths and spacings of the layers, and the shapes of the vias"""
    layers = {}
    vias = {}
    name = None
    kind = None
    current = None
    lines = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and kind is None and len(words) == 2:
            name, kind = words[1], "layer"
            layers[name] = {"width": 0.0, "spacing": 0.0, "area": 0.0}
        elif words[0] == "VIA" and kind is None:
            name, kind = words[1], "via"
            vias[name] = []
        elif words[0] == "END" and kind is not None and len(words) > 1 and words[1] == name:
            name = kind = None
        elif kind == "layer" and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            layers[name]["width"] = float(words[1])
        elif kind == "layer" and words[0] == "AREA" and len(words) >= 2:
            layers[name]["area"] = float(words[1])
        elif kind == "layer" and words[0] == "SPACING" and len(words) >= 2:
            layers[name]["spacing"] = layers[name]["spacing"] or float(words[1])
        elif kind == "layer" and words[0] == "WIDTH" and len(words) >= 3 and not layers[name]["spacing"]:
            # first width of a spacing table
            layers[name]["spacing"] = float(words[2].rstrip(";"))
        elif kind == "via" and words[0] == "LAYER":
            current = words[1]
        elif kind == "via" and words[0] == "RECT":
            vias[name].append((current, tuple(float(value) for value in words[1:5])))
    return layers, vias


def read_cells(path, masters):
    """Sizes and signal pin shapes of the masters named"""
    cells = {}
    macro = pin = layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
            if macro:
                cells[macro] = {"size": None, "pins": collections.defaultdict(list)}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            cells[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            cells[macro]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "POLYGON" and pin is not None:
            raise DefError(f"{macro}/{pin} has a polygon, which this step does not read")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    missing = set(masters) - set(cells)
    if missing:
        raise DefError(f"{path} lacks {sorted(missing)[:3]}")
    return cells


def place_rect(rect, origin, orient, size, dbu):
    """A macro's rectangle in design units at a placement"""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise DefError(f"orientation {orient} is not read by this step")
    return tuple(int(round(value * dbu)) + origin[index % 2] for index, value in enumerate(box))


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Net:
    """A net's wiring as paths, each a NEW statement with its shapes"""

    def __init__(self, layout, name, tech, dbu):
        self.name = name
        self.span = layout.nets[name]
        self.lines = layout.lines[self.span[0]:self.span[1]]
        text = "".join(self.lines)
        tokens = text.split()
        self.pins = connections(tokens)
        start = wiring_start(tokens)
        if start is None:
            self.head = text.rstrip().rstrip(";").rstrip()
            self.paths = []
            return
        position = text.index("+ " + tokens[start + 1])
        self.head = text[:position].rstrip()
        body = text[position:].rstrip()
        if not body.endswith(";"):
            raise DefError(f"net {name} does not end with ';'")
        body = body[:-1]
        pieces = re.split(r"\s+NEW\s+", body[len("+ " + tokens[start + 1]):].strip())
        self.kind = tokens[start + 1]
        self.paths = []
        for piece in pieces:
            words = piece.split()
            self.paths.append({"text": " ".join(words), "shapes": path_shapes(words, tech, dbu, name)})

    def text(self, paths, connections_text=None):
        head = connections_text if connections_text is not None else self.head
        if not paths:
            return head + " ;\n"
        lines = [head + "\n", f"      + {self.kind} {paths[0]['text']}\n"]
        lines += [f"      NEW {path['text']}\n" for path in paths[1:]]
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        return "".join(lines)


def path_shapes(words, tech, dbu, net):
    """Shapes of one routed path: segments, vias and patches"""
    layers, vias = tech
    layer = words[0]
    shapes = []
    point = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            if point is not None and words[index - 1] == ")":
                half = int(round(layers[layer]["width"] * dbu / 2))
                shapes.append({"layer": layer, "rect": (min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                                                        max(point[0], new[0]) + half, max(point[1], new[1]) + half),
                               "segment": (point, new)})
            point = new
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append({"layer": layer, "rect": (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)})
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            for via_layer, (x1, y1, x2, y2) in vias[word]:
                shapes.append({"layer": via_layer, "rect": (point[0] + int(round(x1 * dbu)), point[1] + int(round(y1 * dbu)),
                                                            point[0] + int(round(x2 * dbu)), point[1] + int(round(y2 * dbu))),
                               "via": word})
            layer = [via_layer for via_layer, _ in vias[word] if via_layer != layer and via_layer in layers
                     and layers[via_layer]["width"] and not via_layer.startswith(("mcon", "via"))][-1]
            index += 1
        else:
            raise DefError(f"net {net}: cannot read '{word}' in the path {' '.join(words)}")
    return shapes


def read_placements(layout):
    places = {}
    for name, span in layout.components.items():
        tokens = layout.tokens(span)
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index + 1] == "(":
                places[name] = (tokens[2], (int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5])
    return places


def pin_shapes(pins, places, cells, dbu):
    shapes = {}
    for component, pin in pins:
        if component == "PIN":
            shapes[(component, pin)] = []
            continue
        master, origin, orient = places[component]
        shapes[(component, pin)] = [(layer, place_rect(rect, origin, orient, cells[master]["size"], dbu))
                                    for layer, rect in cells[master]["pins"][pin]]
    return shapes


def path_length(path):
    """Length of a path's segments in design units, a via or patch counting 1"""
    total = sum(abs(shape["segment"][1][0] - shape["segment"][0][0]) + abs(shape["segment"][1][1] - shape["segment"][0][1])
                for shape in path["shapes"] if "segment" in shape)
    return max(1, total)


def needed_paths(paths, alive, neighbours, terminals):
    """Paths on the shortest ways from one terminal to every other"""
    terminals = sorted(terminals & alive)
    if not terminals:
        return set()
    root = terminals[0]
    distance = {root: 0}
    previous = {}
    pending = [(0, root)]
    while pending:
        cost, path = heapq.heappop(pending)
        if cost > distance[path]:
            continue
        for other in neighbours[path] & alive:
            step = cost + path_length(paths[other])
            if step < distance.get(other, float("inf")):
                distance[other] = step
                previous[other] = path
                heapq.heappush(pending, (step, other))
    needed = set()
    for terminal in terminals:
        path = terminal
        while path is not None and path not in needed:
            needed.add(path)
            path = previous.get(path)
    return needed


def touching_groups(rects):
    """Groups of rectangles joined by touching, as lists of indices"""
    groups = []
    seen = set()
    for first in range(len(rects)):
        if first in seen:
            continue
        group = [first]
        seen.add(first)
        pending = [first]
        while pending:
            index = pending.pop()
            for other in range(len(rects)):
                if other not in seen and touch(rects[index], rects[other]):
                    seen.add(other)
                    group.append(other)
                    pending.append(other)
        groups.append(group)
    return groups


def union_area(rects):
    """Area covered by rectangles, by their compressed coordinates"""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if any(rect[0] <= xs[i] and xs[i + 1] <= rect[2] and rect[1] <= ys[j] and ys[j + 1] <= rect[3] for rect in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def trim(net, kept_pins, leaving_pins, shapes_of_pins, tech, dbu):
    """Paths that stay: all but those on a leaving pin, and the dead branch behind it below via3"""
    paths = net.paths
    count = len(paths)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(a["layer"] == b["layer"] and touch(a["rect"], b["rect"])
                   for a in paths[first]["shapes"] for b in paths[second]["shapes"]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    def touches(path, pin):
        return any(shape["layer"] == layer and touch(shape["rect"], rect)
                   for shape in paths[path]["shapes"] for layer, rect in shapes_of_pins[pin])

    # Cut every path on a leaving pin, and the branch behind it up to the
    # shortest ways that join the kept pins and the wiring on via3 and above.
    # Patches go with the paths that they sit on.
    patches = {path for path in range(count) if all("segment" not in shape and "via" not in shape
                                                     for shape in paths[path]["shapes"])}
    upper = {path for path in range(count) if any(shape["layer"] not in LOWER for shape in paths[path]["shapes"])}
    on_pins = [{pin for pin in kept_pins if touches(path, pin)} for path in range(count)]
    pinned = {path for path in range(count) if on_pins[path]}
    on_leaving = {path for path in range(count) if any(touches(path, pin) for pin in leaving_pins)}
    wired = set(range(count)) - patches - on_leaving
    needed = needed_paths(paths, wired, neighbours, pinned | upper)
    cut = set(on_leaving)
    pending = list(on_leaving)
    while pending:
        path = pending.pop()
        for other in neighbours[path]:
            if other in wired and other not in needed and other not in cut:
                cut.add(other)
                pending.append(other)
    # Give back cut metal where a kept shape would break the minimum area:
    # each group of kept metal on a layer that the cut touched must still
    # have the layer's area, or its cut neighbours on that layer come back.
    layers, _ = tech
    restored = True
    while restored:
        restored = False
        for layer in ("met1", "met2", "met3"):
            minimum = layers[layer]["area"] * dbu * dbu
            kept_shapes = [(path, shape["rect"]) for path in range(count) if path not in cut
                           for shape in paths[path]["shapes"] if shape["layer"] == layer]
            for group in touching_groups([rect for _, rect in kept_shapes]):
                rects = [kept_shapes[index][1] for index in group]
                lost = {path for path in cut - on_leaving for shape in paths[path]["shapes"]
                        if shape["layer"] == layer and any(touch(shape["rect"], rect) for rect in rects)}
                if lost and union_area(rects) < minimum:
                    cut -= lost
                    restored = True
            if restored:
                break
    for path in patches:
        if neighbours[path] and neighbours[path] <= cut:
            cut.add(path)
    keep = set(range(count)) - cut

    # Check that the kept wiring still joins every kept pin
    reached_pins = set()
    seen = set()
    if kept_pins:
        start = next((path for path in sorted(keep) if on_pins[path]), None)
        pending = [start] if start is not None else []
        while pending:
            path = pending.pop()
            if path in seen:
                continue
            seen.add(path)
            reached_pins |= on_pins[path]
            pending.extend(neighbours[path] & keep)
        dangling = [path for path in keep if path not in seen]
        if reached_pins != set(kept_pins) or dangling:
            raise DefError(f"net {net.name}: the kept wiring reaches {len(reached_pins)} of {len(kept_pins)} pins "
                           f"and leaves {len(dangling)} paths apart")
    serving = needed_paths(paths, keep - patches, neighbours, pinned)
    stub = [path for path in keep - patches - serving]
    return sorted(keep), sorted(cut), stub


def anchor_for(net, keep, target, tech, dbu):
    """A window on a kept segment, nearest the pin that the branch must reach"""
    layers, _ = tech
    best = None
    for path in keep:
        shapes = net.paths[path]["shapes"]
        if len(shapes) != 1 or "segment" not in shapes[0] or shapes[0]["layer"] not in ANCHOR_LAYERS:
            continue
        layer = shapes[0]["layer"]
        (x1, y1), (x2, y2) = shapes[0]["segment"]
        axis = 0 if y1 == y2 else 1
        low, high = sorted(((x1, y1)[axis], (x2, y2)[axis]))
        half = int(round(layers[layer]["width"] * dbu / 2))
        gap = int(round(layers[layer]["spacing"] * dbu))
        reach = int(round(ANCHOR_LENGTH * dbu / 2)) + gap + half + int(round(ANCHOR_MARGIN * dbu))
        if high - low < 2 * reach:
            continue
        center = min(max(target[axis], low + reach), high - reach)
        center -= center % 5
        point = [x1, y1]
        point[axis] = center
        distance = abs(point[0] - target[0]) + abs(point[1] - target[1]) + ANCHOR_LAYERS[layer] * dbu
        if best is None or distance < best[0]:
            best = (distance, path, layer, axis, low, high, center, half, gap, tuple(point))
    if best is None:
        raise DefError(f"net {net.name}: no kept segment on met1 to met3 is long enough for a branch")
    return best


def split_command(args):
    tech = read_tech(args.tech_lef)
    start = Layout(args.start)
    patch = Layout(args.patch)
    listed = read_net_list(args.nets)
    dbu = int(next(line.split()[3] for line in patch.lines[:50] if line.startswith("UNITS DISTANCE MICRONS")))
    places = read_placements(patch)
    masters = {master for master, _, _ in places.values()}
    print(f"eco_keep_wiring: {len(listed)} changed nets, {len(places)} components")

    # Sort the changed nets into kept and rerouted ones
    kept = {}
    rerouted = []
    new_nets = []
    for name in listed:
        if name not in patch.nets:
            raise DefError(f"listed net {name} is not in {args.patch}")
        if name not in start.nets:
            new_nets.append(name)
            continue
        net = Net(patch, name, tech, dbu)
        upper = any(shape["layer"] not in LOWER for path in net.paths for shape in path["shapes"])
        if upper:
            kept[name] = net
        else:
            rerouted.append(name)
    cells = read_cells(args.cell_lef, {places[c][0] for name in kept for c, _ in kept[name].pins if c != "PIN"}
                       | {places[c][0] for name in kept for c, _ in connections(start.tokens(start.nets[name])) if c != "PIN"})
    print(f"eco_keep_wiring: {len(kept)} nets keep their wiring on via3 and above, {len(rerouted)} existing and "
          f"{len(new_nets)} new nets are routed anew")

    # Trim the kept nets and place an anchor for each new pin
    base_entries = {}
    scratch_entries = {}
    added_nets = []
    added_pins = []
    table = []
    for number, (name, net) in enumerate(sorted(kept.items())):
        before = set(connections(start.tokens(start.nets[name])))
        after = set(net.pins)
        leaving = sorted(before - after)
        joining = sorted(after - before)
        staying = sorted(before & after)
        shapes = pin_shapes(sorted(before | after), places, cells, dbu)
        keep, cut, dead = trim(net, staying, leaving, shapes, tech, dbu)
        kept_paths = [net.paths[path] for path in keep]
        base_entries[name] = net.text(kept_paths)
        length = sum(abs(shape["segment"][1][0] - shape["segment"][0][0]) + abs(shape["segment"][1][1] - shape["segment"][0][1])
                     for path in kept_paths for shape in path["shapes"] if "segment" in shape) / dbu
        if len(joining) > 1:
            raise DefError(f"net {name} gains {len(joining)} pins; one branch a net is routed")
        if not joining:
            scratch_entries[name] = base_entries[name]
            table.append([name, "-", "-", f"{length:.1f}", str(len(net.paths) - len(keep)), str(len(dead))])
            continue

        # Cut a window out of the nearest kept segment and make it the pin
        # of a branch net, which the router joins to the new pin
        component, pin = joining[0]
        rects = [rect for _, rect in shapes[joining[0]]]
        target = ((rects[0][0] + rects[0][2]) // 2, (rects[0][1] + rects[0][3]) // 2)
        _, path, layer, axis, low, high, center, half, gap, point = anchor_for(net, keep, target, tech, dbu)
        window = int(round(ANCHOR_LENGTH * dbu / 2))
        cut_low = center - window - gap - half
        cut_high = center + window + gap + half
        fixed = point[1 - axis]
        pieces = []
        for first, second in ((low, cut_low), (cut_high, high)):
            ends = [[0, 0], [0, 0]]
            ends[0][axis], ends[1][axis] = first, second
            ends[0][1 - axis] = ends[1][1 - axis] = fixed
            if axis == 0:
                text = f"{layer} ( {ends[0][0]} {ends[0][1]} ) ( {ends[1][0]} * )"
            else:
                text = f"{layer} ( {ends[0][0]} {ends[0][1]} ) ( * {ends[1][1]} )"
            pieces.append({"text": text})
        scratch_paths = [net.paths[index] for index in keep if index != path] + pieces
        head = re.sub(r"\(\s*" + re.escape(component) + r"\s+" + re.escape(pin) + r"\s*\)\s*", "", net.head, count=1)
        scratch_entries[name] = net.text(scratch_paths, head)
        branch = f"eco_branch_{number}"
        anchor = f"eco_anchor_{number}"
        added_nets.append(f"    - {branch} ( PIN {anchor} ) ( {component} {pin} ) + USE SIGNAL ;\n")
        box = [-window, -half, window, half] if axis == 0 else [-half, -window, half, window]
        added_pins.append(f"    - {anchor} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                          f"      + PORT\n        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                          f"        + FIXED ( {point[0]} {point[1]} ) N ;\n")
        table.append([name, branch, f"{layer} {point[0] / dbu:.3f} {point[1] / dbu:.3f}", f"{length:.1f}",
                      str(len(net.paths) - len(keep)), str(len(dead))])
        print(f"eco_keep_wiring: {name}: {len(net.paths) - len(keep)} of {len(net.paths)} paths cut, "
              f"{len(dead)} kept paths off the ways between its pins, branch {branch} to {component}/{pin} from {layer} at "
              f"({point[0] / dbu:.2f} {point[1] / dbu:.2f})")

    # Write the base layout, the scratch layout and the lists
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    base = list(patch.lines)
    scratch = list(patch.lines)
    replace_base = {}
    replace_scratch = {}
    for name in rerouted + new_nets:
        net = Net(patch, name, tech, dbu)
        replace_base[patch.nets[name][0]] = (patch.nets[name][1], net.text([]))
        replace_scratch[patch.nets[name][0]] = (patch.nets[name][1], net.text([]))
    for name in kept:
        replace_base[patch.nets[name][0]] = (patch.nets[name][1], base_entries[name])
        replace_scratch[patch.nets[name][0]] = (patch.nets[name][1], scratch_entries[name])
    base = splice(patch.lines, replace_base)
    scratch = splice(patch.lines, replace_scratch)
    scratch = add_entries(scratch, "NETS", added_nets)
    scratch = add_entries(scratch, "PINS", added_pins)
    write_lines(out / "base.def", base)
    write_lines(out / "scratch_in.def", scratch)
    (out / "route_nets.txt").write_text("".join(name + "\n" for name in
                                                rerouted + new_nets + [f"eco_branch_{n}" for n in range(len(added_nets))]))
    with open(out / "kept.tsv", "w") as handle:
        handle.write("net\tbranch\tanchor\tkept_um\tpaths_cut\tpaths_off_pin_ways\n")
        for row in table:
            handle.write("\t".join(row) + "\n")
    print(f"eco_keep_wiring: wrote base.def, scratch_in.def, route_nets.txt "
          f"({len(rerouted) + len(new_nets) + len(added_nets)} nets) and kept.tsv in {out}")
    return 0


def splice(lines, replace):
    output = []
    index = 0
    while index < len(lines):
        if index in replace:
            end, text = replace[index]
            output.append(text)
            index = end
        else:
            output.append(lines[index])
            index += 1
    return output


def add_entries(lines, keyword, entries):
    if not entries:
        return lines
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == [keyword] and len(words) == 3:
            line = f"{keyword} {int(words[1]) + len(entries)} ;" + line[len(line.rstrip("\r\n")):]
        if words[:2] == ["END", keyword]:
            output.extend(entries)
        output.append(line)
    return output


def join_command(args):
    base = Layout(args.base)
    scratch = Layout(args.scratch)
    routed = read_net_list(args.nets)
    kept = {}
    with open(args.kept) as handle:
        for line in list(handle)[1:]:
            fields = line.rstrip("\n").split("\t")
            if fields[1] != "-":
                kept[fields[0]] = fields[1]
    failures = []

    # Components and untouched nets as in the base
    for name in sorted(set(base.components) | set(scratch.components)):
        if name not in base.components or name not in scratch.components or \
                base.tokens(base.components[name]) != scratch.tokens(scratch.components[name]):
            failures.append(f"component {name} differs in {args.scratch}")
    branches = set(kept.values())
    for name in base.nets:
        if name not in scratch.nets:
            failures.append(f"net {name} is missing from {args.scratch}")
        elif name not in kept and connections(base.tokens(base.nets[name])) != connections(scratch.tokens(scratch.nets[name])):
            failures.append(f"net {name} has other pins in {args.scratch}")
    for name in routed:
        if name not in scratch.nets or wiring_start(scratch.tokens(scratch.nets[name])) is None:
            failures.append(f"net {name} is not routed in {args.scratch}")
    extra = set(scratch.nets) - set(base.nets) - branches
    failures += [f"net {name} was added in {args.scratch}" for name in sorted(extra)]
    if failures:
        for failure in failures[:10]:
            print(f"eco_keep_wiring: FAIL {failure}")
        print(f"eco_keep_wiring: FAIL ({len(failures)} faults), {args.output} not written")
        return 1

    # Routed nets from the scratch, branches joined to their kept nets
    replace = {}
    for name in routed:
        if name in branches:
            continue
        replace[base.nets[name][0]] = (base.nets[name][1], scratch.text(scratch.nets[name]))
    for name, branch in kept.items():
        text = base.text(base.nets[name]).rstrip()
        branch_text = scratch.text(scratch.nets[branch])
        tokens = branch_text.split()
        start = wiring_start(tokens)
        body = branch_text[branch_text.index("+ " + tokens[start + 1]) + len("+ " + tokens[start + 1]):].rstrip().rstrip(";")
        paths = [piece.strip() for piece in re.split(r"\s+NEW\s+", body.strip()) if piece.strip()]
        if wiring_start(base.tokens(base.nets[name])) is None:
            raise DefError(f"kept net {name} has no wiring in {args.base}")
        joined = text.rstrip(";").rstrip() + "\n" + "".join(f"      NEW {' '.join(path.split())}\n" for path in paths)
        replace[base.nets[name][0]] = (base.nets[name][1], joined.rstrip("\n") + " ;\n")
        print(f"eco_keep_wiring: {name} joined with the {len(paths)} paths of {branch}")
    write_lines(args.output, splice(base.lines, replace))
    changed = [name for name in routed if name not in branches] + sorted(kept)
    pathlib.Path(args.output + ".nets").write_text("".join(name + "\n" for name in changed))
    print(f"eco_keep_wiring: wrote {args.output}, {len(replace)} nets routed, listed in {args.output}.nets")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("split", help="trim the kept nets and write the base and scratch layouts")
    command.add_argument("start", help="DEF of the start layout")
    command.add_argument("patch", help="DEF of the reconnected layout, with the start's wiring")
    command.add_argument("nets", help="file of the changed nets, one a line")
    command.add_argument("tech_lef")
    command.add_argument("cell_lef")
    command.add_argument("out_dir")
    command.set_defaults(run=split_command)
    command = commands.add_parser("join", help="put the routed nets and branches into the base layout")
    command.add_argument("base")
    command.add_argument("scratch", help="DEF of the scratch route")
    command.add_argument("nets", help="file of the routed nets")
    command.add_argument("kept", help="table of the kept nets and their branches")
    command.add_argument("output")
    command.set_defaults(run=join_command)
    args = parser.parse_args()
    try:
        return args.run(args)
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"eco_keep_wiring: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
