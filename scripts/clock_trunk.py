#!/usr/bin/env python3
"""Clock trunk plan

Reads the port and the first-level leaf inverters of core_clk, groups the
leaf inverters under taps, joins the taps to the port by a rectilinear
Steiner arborescence, so that every tap's path is as long as its Manhattan
distance from the port, and puts inverters into it wherever a net would
carry more than its load bound. Writes the cells, their drivers and the
tap of each leaf inverter.
"""

import argparse
import math
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan_input")
    parser.add_argument("plan_output")
    parser.add_argument("--trunk-load", type=float, default=0.30, help="pF on a trunk net")
    parser.add_argument("--pair-load", type=float, default=0.48, help="pF on a net that a pair drives")
    parser.add_argument("--buffer-load", type=float, default=0.26, help="pF on a net that a buffer drives")
    parser.add_argument("--tap-load", type=float, default=0.26, help="pF on a tap net")
    parser.add_argument("--tap-size", type=int, default=4, help="leaf inverters on a tap")
    parser.add_argument("--trunk-wire", type=float, default=0.24e-3, help="pF per um of trunk wire")
    parser.add_argument("--tap-wire", type=float, default=0.17e-3, help="pF per um of tap-net wire")
    parser.add_argument("--inverter-pin", type=float, default=0.0384, help="pF at a clkinv_16 input")
    parser.add_argument("--buffer-pin", type=float, default=0.0075, help="pF at a clkbuf_16 input")
    parser.add_argument("--inverter-intrinsic", type=float, default=0.17, help="ns")
    parser.add_argument("--inverter-slope", type=float, default=0.87, help="ns per pF")
    parser.add_argument("--buffer-intrinsic", type=float, default=0.35, help="ns")
    parser.add_argument("--buffer-slope", type=float, default=1.10, help="ns per pF")
    parser.add_argument("--trunk-resistance", type=float, default=0.05, help="ohm per um")
    parser.add_argument("--candidate-step", type=float, default=150.0, help="um between candidate points")
    parser.add_argument("--pairs", action="store_true", help="allow two inverters in parallel on one net")
    parser.add_argument("--twin-offset", type=float, default=12.0, help="um between the inverters of a pair")
    parser.add_argument("--spread", type=float, default=0.0,
                        help="least um between trunk cells of different nets; 0 lets them share a spot")
    parser.add_argument("--strap-x", type=float, nargs=2, metavar=("FIRST", "PITCH"),
                        help="um of the first vertical supply strap and of the strap pitch, with --spread")
    parser.add_argument("--strap-clearance", type=float, default=1.0, help="um from a cell to a vertical strap")
    parser.add_argument("--cell-width", type=float, default=11.0, help="um of a trunk cell's width")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__clkinv_16")
    parser.add_argument("--buffer", default="sky130_fd_sc_hd__clkbuf_16")
    return parser.parse_args()


def read_input(path):
    source = None
    macros = []
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "source" and len(fields) == 3:
                    source = (float(fields[1]), float(fields[2]))
                elif kind == "macro" and len(fields) == 5:
                    macros.append(tuple(float(value) for value in fields[1:]))
                elif kind == "sink" and len(fields) == 5:
                    sinks.append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"clock_trunk: {path}:{number}: cannot read '{line.strip()}'")
    if source is None or not sinks:
        sys.exit(f"clock_trunk: {path} has no source or no sinks")
    return source, macros, sinks


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Length of a rectilinear minimum spanning tree over the points"""
    if len(points) < 2:
        return 0.0
    best = [distance(points[0], point) for point in points]
    used = [False] * len(points)
    used[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        index = min((i for i in range(len(points)) if not used[i]), key=lambda i: best[i])
        used[index] = True
        total += best[index]
        for other in range(len(points)):
            if not used[other]:
                best[other] = min(best[other], distance(points[index], points[other]))
    return total


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def free_point(point, macros, source):
    """Move a point out of a macro, to the macro edge nearest the source side"""
    x, y = point
    for x0, y0, x1, y1 in macros:
        if x0 < x < x1 and y0 < y < y1:
            choices = [(x0, y), (x, y0), (x1, y), (x, y1)]
            choices.sort(key=lambda c: (distance(c, point), distance(c, source)))
            return choices[0]
    return point


# Group leaf inverters under taps
# Nearest groups merge first, while the tap net stays under its load bound
# and its leaf count.
def tap_groups(sinks, args):
    groups = [[sink] for sink in sinks]

    def load(members):
        points = [(member[1], member[2]) for member in members]
        return sum(member[3] for member in members) + args.tap_wire * spanning_length([centroid(points)] + points)

    centres = [centroid([(m[1], m[2]) for m in group]) for group in groups]
    while True:
        best = None
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if len(groups[i]) + len(groups[j]) > args.tap_size:
                    continue
                gap = distance(centres[i], centres[j])
                if best is None or gap < best[0]:
                    if load(groups[i] + groups[j]) <= args.tap_load:
                        best = (gap, i, j)
        if best is None:
            break
        _, i, j = best
        groups[i] = groups[i] + groups[j]
        centres[i] = centroid([(m[1], m[2]) for m in groups[i]])
        del groups[j]
        del centres[j]
    return groups


class Node:
    def __init__(self, point, children=None, tap=None):
        self.point = point
        self.children = children or []
        self.tap = tap


# Join the taps to the source
# The pair whose common corner lies farthest from the source merges first,
# at that corner, so every path runs north and east only.
def arborescence(source, taps):
    active = [Node((x - source[0], y - source[1]), tap=name) for name, x, y in taps]
    while len(active) > 1:
        best = None
        for i in range(len(active)):
            for j in range(i + 1, len(active)):
                corner = (min(active[i].point[0], active[j].point[0]), min(active[i].point[1], active[j].point[1]))
                reach = corner[0] + corner[1]
                if best is None or reach > best[0]:
                    best = (reach, i, j, corner)
        _, i, j, corner = best
        merged = Node(corner, [active[i], active[j]])
        active = [node for k, node in enumerate(active) if k not in (i, j)] + [merged]
    root = active[0]
    shift = lambda node: setattr(node, "point", (node.point[0] + source[0], node.point[1] + source[1]))
    stack = [root]
    while stack:
        node = stack.pop()
        shift(node)
        stack.extend(node.children)
    return root


# Keep trunk cells of different nets apart
# Where two branches leave one Steiner point, each gets its driver at that
# point, and the router then could not keep the double-width wires of up to
# four clkinv_16 on one spot away from their pins. A later cell moves north,
# east, south or west by the spread until it clears every earlier one and
# the macros; a pair moves with its twin. A cell under a vertical supply
# strap left the router no way down to its pins on met4, so trunk cells and
# taps also step sideways off the straps.
def spread_cells(cells, twins, macros, args):
    primaries = {twin: name for twin, name in twins.items()}
    placed = []
    moved = 0
    for index, (name, master, point, driver) in enumerate(cells):
        if name in primaries:
            continue
        twin = name + "_twin" if name + "_twin" in twins else None

        def clear_of_straps(candidate):
            if not args.strap_x:
                return True
            first, pitch = args.strap_x
            spots = [candidate] + ([(candidate[0] + args.twin_offset, candidate[1])] if twin else [])
            for x, _ in spots:
                low = x - args.strap_clearance
                high = x + args.cell_width + args.strap_clearance
                strap = first + pitch * math.ceil((low - first) / pitch)
                if strap <= high:
                    return False
            return True

        def clear(candidate, others=True):
            if free_point(candidate, macros, candidate) != candidate or not clear_of_straps(candidate):
                return False
            spots = [candidate] + ([(candidate[0] + args.twin_offset, candidate[1])] if twin else [])
            return not others or all(distance(spot, other) >= args.spread for spot in spots for other in placed)

        # A tap only steps off a strap; a trunk cell also keeps the spread
        tap = name.startswith("clock_tap_")
        if name != "clock_trunk_port" and not clear(point, not tap):
            choices = [(point[0] + shift, point[1]) for step in range(1, 8) for shift in (2.0 * step, -2.0 * step)]
            if not tap:
                for step in range(1, 4):
                    offset = args.spread * step
                    choices += [(point[0], point[1] + offset), (point[0] + offset, point[1]),
                                (point[0], point[1] - offset), (point[0] - offset, point[1])]
            found = next((choice for choice in choices if clear(choice, not tap)), None)
            if found is not None:
                point = found
                moved += 1
            cells[index] = (name, master, point, driver)
        placed.append(point)
        if twin:
            twin_point = (point[0] + args.twin_offset, point[1])
            for other, (other_name, other_master, _, other_driver) in enumerate(cells):
                if other_name == twin:
                    cells[other] = (other_name, other_master, twin_point, other_driver)
            placed.append(twin_point)
    print(f"clock_trunk: {moved} trunk cells and taps moved to keep {args.spread:.0f} um apart and off the straps")


def main():
    args = parse_args()
    source, macros, sinks = read_input(args.plan_input)
    groups = tap_groups(sinks, args)
    taps = []
    tap_members = {}
    for index, group in enumerate(sorted(groups, key=lambda g: centroid([(m[1], m[2]) for m in g]))):
        name = f"clock_tap_{index}"
        x, y = free_point(centroid([(m[1], m[2]) for m in group]), macros, source)
        taps.append((name, x, y))
        tap_members[name] = group
    root = arborescence(source, taps)

    # Buffer the arborescence
    # Options are built from the taps up, as in van Ginneken's method: each
    # option at a point is the load its net carries, the latest delay from
    # that point to a leaf inverter input, and the parity of the inverters
    # below it. An inverter or a buffer may go in at every candidate point
    # along the edges. Only options that no other beats on both load and
    # delay are kept, and the one with the least delay from the port wins.
    pair = "pair"

    def stage_delay(master, load):
        if master == args.inverter:
            return args.inverter_intrinsic + args.inverter_slope * load
        if master == pair:
            return args.inverter_intrinsic + args.inverter_slope * load / 2
        return args.buffer_intrinsic + args.buffer_slope * load

    pin = {args.inverter: args.inverter_pin, args.buffer: args.buffer_pin, pair: 2 * args.inverter_pin}
    drivers_allowed = [args.inverter, args.buffer] + ([pair] if args.pairs else [])
    limit = {args.inverter: args.trunk_load, args.buffer: args.buffer_load, pair: args.pair_load}
    tap_load = {}
    for name, members in tap_members.items():
        tap_x, tap_y = next((x, y) for n, x, y in taps if n == name)
        points = [(member[1], member[2]) for member in members]
        tap_load[name] = sum(member[3] for member in members) + args.tap_wire * spanning_length([(tap_x, tap_y)] + points)

    def prune(options):
        kept = []
        for parity in (0, 1):
            best_delay = None
            for option in sorted((o for o in options if o[2] == parity), key=lambda o: (o[0], o[1])):
                if best_delay is None or option[1] < best_delay - 1e-6:
                    kept.append(option)
                    best_delay = option[1]
        return kept

    def drive(options, point):
        result = list(options)
        for option in options:
            for master in drivers_allowed:
                if option[0] > limit[master]:
                    continue
                parity = option[2] ^ (0 if master == args.buffer else 1)
                result.append((pin[master], option[1] + stage_delay(master, option[0]), parity,
                               ("cell", master, point, option)))
        return prune(result)

    def wire(options, length):
        result = []
        for load, delay, parity, plan in options:
            load = load + args.trunk_wire * length
            if load <= max(limit[master] for master in drivers_allowed):
                delay += args.trunk_resistance * length * (load - args.trunk_wire * length / 2) * 1e-3
                result.append((load, delay, parity, plan))
        return result

    def options_at(node):
        if node.tap is not None:
            options = []
            for master in (args.inverter, args.buffer):
                parity = 0 if master == args.inverter else 1
                options.append((pin[master], stage_delay(master, tap_load[node.tap]), parity,
                                ("tap", node.tap, master, node.point)))
            return options
        combined = None
        for child in node.children:
            options = drive(options_at(child), child.point)
            length = distance(node.point, child.point)
            steps = max(1, int(math.ceil(length / args.candidate_step)))
            for step in range(1, steps + 1):
                fraction = step / steps
                point = (child.point[0] + (node.point[0] - child.point[0]) * fraction,
                         child.point[1] + (node.point[1] - child.point[1]) * fraction)
                options = drive(wire(options, length / steps), point)
            if not options:
                sys.exit(f"clock_trunk: no option carries the edge to {child.point}")
            if combined is None:
                combined = options
            else:
                merged = []
                for first in combined:
                    for second in options:
                        if first[2] == second[2] and first[0] + second[0] <= max(limit.values()):
                            merged.append((first[0] + second[0], max(first[1], second[1]), first[2],
                                           ("merge", first, second)))
                combined = prune(merged)
                if not combined:
                    sys.exit(f"clock_trunk: no option carries the branch point {node.point}")
        return combined

    sys.setrecursionlimit(10000)
    top = options_at(Node(source, [root]))
    finals = [(o[1] + stage_delay(args.inverter, o[0]), o) for o in top if o[2] == 1]
    if not finals:
        sys.exit("clock_trunk: no option gives the sinks an even number of inverters")
    estimate, chosen = min(finals, key=lambda item: item[0])

    # Turn the chosen option into cells
    cells = []
    counter = [0]

    def emit(plan, driver):
        kind = plan[0]
        if kind == "cell":
            _, master, point, option = plan
            name = f"clock_trunk_{counter[0]}"
            counter[0] += 1
            point = free_point(point, macros, source)
            if master == pair:
                cells.append((name, args.inverter, point, driver))
                cells.append((name + "_twin", args.inverter, (point[0] + args.twin_offset, point[1]), driver))
                twins[name + "_twin"] = name
            else:
                cells.append((name, master, point, driver))
            emit(option[3], name)
        elif kind == "tap":
            _, name, master, point = plan
            cells.append((name, master, point, driver))
        elif kind == "merge":
            emit(plan[1][3], driver)
            emit(plan[2][3], driver)

    twins = {}
    cells.append(("clock_trunk_port", args.inverter, source, "port"))
    emit(chosen[3], "clock_trunk_port")
    if args.spread > 0:
        spread_cells(cells, twins, macros, args)
    masters = {name: master for name, master, _, _ in cells}
    drivers = {name: driver for name, _, _, driver in cells}

    def inverters_above(name):
        count = 0
        while drivers[name] != "port":
            name = drivers[name]
            count += masters[name] == args.inverter
        return count

    with open(args.plan_output, "w") as out:
        for name, master, (x, y), driver in cells:
            if name in twins:
                out.write(f"twin {name} {master} {x:.2f} {y:.2f} {twins[name]}\n")
            else:
                out.write(f"cell {name} {master} {x:.2f} {y:.2f} {driver}\n")
        for name, members in tap_members.items():
            for member in members:
                out.write(f"sink {member[0]} {name}\n")
    depth = max(inverters_above(name) + (masters[name] == args.inverter) for name, _, _, _ in cells
                if name.startswith("clock_tap_"))
    print(f"clock_trunk: {len(sinks)} leaf inverters under {len(taps)} taps, "
          f"{len(cells) - len(taps)} trunk cells, up to {depth} inverters to a leaf inverter, "
          f"{estimate:.3f} ns estimated from the port inverter to the leaf inverters")


if __name__ == "__main__":
    main()
