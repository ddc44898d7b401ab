#!/usr/bin/env python3
"""Floorplan and scan check."""
import argparse
import csv
import glob
import os
import re
import sys

BUFFERS = re.compile(r"sky130_fd_sc_hd__(clk)?(buf_|bufbuf_|dlygate|dlymetal|dlybuf)")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(clk|buf)?inv")
CLOCK_GATES = re.compile(r"lclkp")
AND_GATE = re.compile(r"sky130_fd_sc_hd__and2_\d")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(df|edf|sedf|dl[rx])")
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
ROW_HEIGHT = 2.72
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
            print(f"check_floorplan: FAIL {message}")
        return ok


def read_settings(path, settings=None):
    text = open(path).read()
    settings = {} if settings is None else settings
    for match in re.finditer(r"^(?:set (\w+) (\{.*?\n\}|\{[^\n]*\}|[^\n]+)|source (flow/settings_\w+\.tcl))$", text, re.M | re.S):
        if match.group(3):
            read_settings(match.group(3), settings)
            continue
        value = match.group(2).strip()
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + round(ROW_HEIGHT * design["units"])))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", item)
            if match:
                design["components"][unescape(match.group(1))] = (match.group(2), "UNPLACED", 0, 0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        if name and layer and placed:
            design["pins"].setdefault(unescape(name.group(1)), []).append(
                (layer.group(1), int(placed.group(1)), int(placed.group(2)), use.group(1) if use else "SIGNAL"))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if "PLACEMENT" in item and rect:
            design["blockages"].append(("SOFT" in item, tuple(int(v) for v in rect.groups())))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        if not name:
            continue
        head = item.split("+")[0]
        design["nets"][unescape(name.group(1))] = [
            (unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
    return design


def find_macro(components, name, sizes):
    found = [path for path, item in components.items()
             if item[0] in sizes and sizes[item[0]][0] > 100
             and (path.startswith(name + ".") or ("." + name + ".") in path)]
    return found


def read_used_spares(path):
    """Spares taken by a metal change: signal pin, tie of each other input, nets."""
    used = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        ties = {}
        for word in row["ties"].split():
            if "=" in word:
                pin, level = word.split("=")
                ties[pin] = level.lower()
        used[row["spare"]] = (row["signal_pin"], ties, row["input_net"], row["output_net"])
    if not used:
        sys.exit(f"check_floorplan: {path} lists no spare")
    return used


def check_spares(settings, placed, units, directions, clock_of, failures, used=None):
    """Spare clusters: their cells, ties, clock, places and reach."""
    used = used or {}
    wanted = sorted(settings.get("spare_cells", "").split())
    components = placed["components"]
    spares = {path: item for path, item in components.items() if path.startswith("spare_")}
    if not wanted:
        failures.check(not spares, f"{len(spares)} spare cells where the settings list none")
        return
    tie = settings["spare_tie"]
    reach = float(settings["spare_reach"])
    clusters = {}
    for path, item in spares.items():
        clusters.setdefault(path.split("_")[1], []).append((path, item))
    print(f"check_floorplan: {len(spares)} spare cells in {len(clusters)} clusters")
    pin_net = {}
    for net, members in placed["nets"].items():
        for component, pin in members:
            pin_net[(component, pin)] = net
    centres = []
    flops = []
    for cluster, cells in sorted(clusters.items()):
        masters = sorted(item[0] for _, item in cells)
        failures.check(masters == sorted(wanted + [tie]), f"spare cluster {cluster} holds {masters}")
        ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
        for path, (master, status, x, y, _) in cells:
            failures.check(status in ("FIXED", "FIRM"), f"spare cell {path} is {status}, not fixed")
            if path in used:
                signal_pin, ties_of, input_net, output_net = used.pop(path)
                for (cell, pin), direction in directions.items():
                    if cell != master or pin in ("VPWR", "VGND", "VPB", "VNB"):
                        continue
                    net = pin_net.get((path, pin))
                    if direction == "OUTPUT":
                        failures.check(net == output_net, f"used spare output {path}/{pin} drives {net}, the map gives {output_net}")
                    elif pin == signal_pin:
                        failures.check(net == input_net, f"used spare input {path}/{pin} is on {net}, the map gives {input_net}")
                    else:
                        level = ties_of.get(pin)
                        wanted_tie = f"spare_{cluster}_{level}" if level else None
                        failures.check(net == wanted_tie and net in ties,
                                       f"used spare input {path}/{pin} is on {net}, the map gives {wanted_tie}")
                print(f"check_floorplan: used spare {path} ({master}) takes {input_net} and drives {output_net}")
                continue
            for (cell, pin), direction in directions.items():
                if cell != master or pin in ("VPWR", "VGND", "VPB", "VNB"):
                    continue
                net = pin_net.get((path, pin))
                if direction == "OUTPUT" and master != tie:
                    failures.check(net is None, f"spare output {path}/{pin} drives net {net}")
                elif direction == "INPUT" and pin == "CLK":
                    failures.check(clock_of(path) == "core_clk", f"spare flip-flop {path} is clocked from {clock_of(path)}")
                    flops.append(path)
                elif direction == "INPUT":
                    failures.check(net in ties, f"spare input {path}/{pin} is on {net}, not its cluster's tie")
        xs = [item[2] for _, item in cells]
        ys = [item[3] for _, item in cells]
        centres.append(((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units))
    failures.check(not used, f"the map's spares {sorted(used)} are not in the layout")
    print(f"check_floorplan: {len(flops)} spare flip-flops clocked from core_clk stand off the scan chains: "
          f"{', '.join(sorted(flops)[:3])} ... {sorted(flops)[-1] if flops else ''}")

    # Every row within reach of a cluster
    worst = (0.0, None)
    for x0, y0, x1, _ in placed["rows"][::4]:
        x = x0
        while True:
            point = (x / units, y0 / units)
            distance = min(((point[0] - cx) ** 2 + (point[1] - cy) ** 2) ** 0.5 for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, point)
            if x >= x1:
                break
            x = min(x + 15 * units, x1)
    print(f"check_floorplan: every fourth row lies within {worst[0]:.0f} um of a spare cluster "
          f"(farthest point {worst[1][0]:.0f}, {worst[1][1]:.0f} um)")
    failures.check(worst[0] <= reach, f"a row point lies {worst[0]:.0f} um from the nearest spare cluster, over {reach:.0f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--legal", action="store_true", help="the second DEF is legalized: no cell may stand in a halo")
    parser.add_argument("--used-spares", help="spare map of a metal change: its spares must be wired as it gives")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    variant = os.environ.get("FLOW_VARIANT", "")
    if variant:
        read_settings(f"flow/settings_{variant}.tcl", settings)
    build_dir = os.environ.get("BUILD_DIR", "build")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + sorted(glob.glob(f"{build_dir}/views/sky130_sram_*.lef"))
    sizes, directions = read_lefs(lefs)
    failures = Failures()

    print(f"check_floorplan: reading {args.floorplan_def}")
    floor = read_def(args.floorplan_def)
    units = floor["units"]
    die = floor["die"]
    core = (min(r[0] for r in floor["rows"]), min(r[1] for r in floor["rows"]),
            max(r[2] for r in floor["rows"]), max(r[3] for r in floor["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Utilization as the plan defines it
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, *_rest) in floor["components"].items():
        if master == TAP or master not in sizes:
            continue
        twin = master.replace("__sdf", "__df") if SCAN_FLOP.match(master) else master
        width, height = sizes.get(twin, sizes[master])
        if width > 100:
            macro_area += width * height
        else:
            cell_area += width * height
    if "FLOOR_CELL_AREA" in os.environ:
        cell_area = float(os.environ["FLOOR_CELL_AREA"])
        print(f"check_floorplan: cell area taken as {cell_area:.0f} um2 (FLOOR_CELL_AREA)")
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    print(f"check_floorplan: utilization {100 * utilization:.2f}% "
          f"(cells {cell_area:.0f} + macros {macro_area:.0f} over core {core_area:.0f} um2)")
    if settings.get("utilization_tolerance", "").strip('"'):
        tolerance = float(settings["utilization_tolerance"])
        failures.check(abs(utilization - target) <= tolerance,
                       f"utilization {100 * utilization:.2f}% is not the planned {100 * target:.1f}% "
                       f"within {100 * tolerance:.1f} points")
    else:
        failures.check(target - 0.01 <= utilization <= target + 0.001,
                       f"utilization {100 * utilization:.2f}% is not the planned {100 * target:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    failures.check(abs(aspect - float(settings["core_aspect"])) < 0.01, f"core aspect {aspect:.3f}")

    # Macros: columns, orientation, spacing, grid
    edge = float(settings["macro_edge_space"]) * units
    channel = float(settings["macro_channel_min"]) * units
    halo = float(settings["macro_halo"]) * units
    grid = round(float(settings["manufacturing_grid"]) * units)
    columns = [line.split() for line in settings["macro_columns"].strip().splitlines() if line.strip()]
    columns = [[name.strip("{}") for name in column] for column in columns]
    boxes = {}
    for column_index, column in enumerate(columns):
        for name in column:
            found = find_macro(floor["components"], name, sizes)
            if not failures.check(len(found) == 1, f"{len(found)} macros found for {name}"):
                continue
            master, status, x, y, orient = floor["components"][found[0]]
            width, height = sizes[master]
            boxes[name] = (x, y, x + round(width * units), y + round(height * units), column_index)
            failures.check(status in ("FIXED", "COVER", "FIRM"), f"{name} is not fixed")
            failures.check(orient == "N", f"{name} is turned ({orient}), the plan has R0")
            failures.check(x % grid == 0 and y % grid == 0, f"{name} is off the manufacturing grid")
            failures.check(x - core[0] >= edge - 1 and y - core[1] >= edge - 1 and core[2] - boxes[name][2] >= edge - 1
                           and core[3] - boxes[name][3] >= edge - 1, f"{name} is closer than the edge space to the core edge")
    for column_index, column in enumerate(columns):
        placed = [boxes[name] for name in column if name in boxes]
        failures.check(all(a[1] < b[1] for a, b in zip(placed, placed[1:])), f"column {column_index} is not in order south to north")
        if column_index:
            west = [boxes[name] for name in columns[column_index - 1] if name in boxes]
            failures.check(min(b[0] for b in placed) > max(b[2] for b in west), f"column {column_index} is not east of column {column_index - 1}")
    names = sorted(boxes)
    for a in names:
        for b in names:
            if a < b:
                ax0, ay0, ax1, ay1, _ = boxes[a]
                bx0, by0, bx1, by1, _ = boxes[b]
                gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)
                failures.check(gap >= channel - 1, f"{a} and {b} are {gap / units:.1f} um apart")

    # Channel blockages between macros of a column
    for column in columns:
        for lower, upper in zip(column, column[1:]):
            if lower not in boxes or upper not in boxes or boxes[upper][1] - boxes[lower][3] > 3 * channel:
                continue
            middle_x = (max(boxes[lower][0], boxes[upper][0]) + min(boxes[lower][2], boxes[upper][2])) // 2
            middle_y = (boxes[lower][3] + boxes[upper][1]) // 2
            failures.check(any(soft and r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for soft, r in floor["blockages"]),
                           f"no soft blockage in the channel from {lower} to {upper}")

    # Pins on their edges
    expected = {}
    for name in floor["pins"]:
        if name.startswith("sample_"):
            expected[name] = "west"
        elif name.startswith("result_"):
            expected[name] = "east"
        elif floor["pins"][name][0][3] in ("POWER", "GROUND"):
            continue
        else:
            expected[name] = "south"
    south = []
    for name, side in expected.items():
        layer, x, y, _use = floor["pins"][name][0]
        actual = "west" if x <= die[0] + units else "east" if x >= die[2] - units else "south" if y <= die[1] + units else "north"
        failures.check(actual == side, f"pin {name} is on the {actual} edge, the plan has {side}")
        failures.check(layer in ROUTING_LAYERS, f"pin {name} is on {layer}")
        if actual == "south":
            south.append((x, name))
    south.sort()
    failures.check([name for _, name in south[:2]] == ["core_clk", "core_rst_n"],
                   "core_clk and core_rst_n are not the westmost pins of the south edge")
    failures.check(south and south[0][0] - core[0] < edge, "core_clk is not at the southwest corner")
    for name, shapes in floor["pins"].items():
        if shapes[0][3] in ("POWER", "GROUND"):
            failures.check(all(layer in ("met4", "met5") for layer, *_ in shapes), f"supply pin {name} is not on the straps")

    # Routing layers
    failures.check(settings["signal_layers"] == "met1-met5", f"the flow routes on {settings['signal_layers']}")

    print(f"check_floorplan: reading {args.placed_def}")
    placed = read_def(args.placed_def)
    stray = sorted(layer for layer in placed["layers"] if not re.match(r"(li1|met[1-5]|mcon|via\d?|\*|M\d)", layer))
    failures.check(not stray, f"wires on {stray}")

    # Keep-outs: no row in a macro halo, and after legalization no cell
    for x0, y0, x1, y1 in floor["rows"]:
        for name, (mx0, my0, mx1, my1, _) in boxes.items():
            if x0 < mx1 + halo - 1 and mx0 - halo + 1 < x1 and y0 < my1 + halo - 1 and my0 - halo + 1 < y1:
                failures.check(False, f"a row at {x0 / units:.2f} {y0 / units:.2f} reaches into the halo of {name}")
    for path, (master, status, x, y, orient) in placed["components"].items():
        if not args.legal or master not in sizes or sizes[master][0] > 100 or master == TAP or status == "UNPLACED":
            continue
        width, height = sizes[master]
        x1, y1 = x + width * units, y + height * units
        for name, (mx0, my0, mx1, my1, _) in boxes.items():
            if x < mx1 + halo and mx0 - halo < x1 and y < my1 + halo and my0 - halo < y1:
                failures.check(False, f"{path} stands in the halo of {name}")

    # Scan chains
    components = placed["components"]
    nets = placed["nets"]
    pin_net = {}
    for net, members in nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net
    flops = {path for path, item in components.items() if SCAN_FLOP.match(item[0])}
    plain = [path for path, item in components.items() if PLAIN_FLOP.match(item[0]) and not path.startswith("spare_")]
    failures.check(not plain, f"{len(plain)} flops have no scan mux, first {plain[:3]}")

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            if directions.get((components[component][0], pin)) == "OUTPUT":
                return (component, pin)
        return None

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return "none"
            component, pin = source
            if component == "PIN":
                return pin
            master = components[component][0]
            if CLOCK_GATES.search(master):
                net = pin_net.get((component, "CLK"))
            elif BUFFERS.match(master) or INVERTERS.match(master):
                net = pin_net.get((component, "A"))
            else:
                return "logic"
        return "none"

    def source_port(net):
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            component, pin = source
            if component == "PIN":
                return pin
            if not (BUFFERS.match(components[component][0]) or INVERTERS.match(components[component][0])):
                return None
            net = pin_net.get((component, "A"))
        return None

    # An AND gate with scan_mode passes the shift path to scan_out
    def shift_loads(net, seen=0):
        loads = []
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    loads.append(("PIN", pin))
            elif pin == "SCD" and component in flops:
                loads.append((component, pin))
            elif pin == "A" and BUFFERS.match(components[component][0]) and seen < 16:
                loads.extend(shift_loads(pin_net.get((component, "X")), seen + 1))
            elif pin == "A" and INVERTERS.match(components[component][0]) and seen < 16:
                loads.extend(shift_loads(pin_net.get((component, "Y")), seen + 1))
            elif pin in ("A", "B") and AND_GATE.match(components[component][0]) and seen < 16:
                other = pin_net.get((component, "B" if pin == "A" else "A"))
                if source_port(other) == "scan_mode":
                    loads.extend(shift_loads(pin_net.get((component, "X")), seen + 1))
        return loads

    chain_count = 16
    stitched = set()
    lengths = {}
    sync_first = re.compile(r"\.stage\[0\]")
    for index in range(chain_count):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while True:
            loads = shift_loads(net)
            if ("PIN", f"scan_out[{index}]") in loads:
                break
            if not failures.check(len(loads) == 1 and loads[0][0] != "PIN", f"chain {index} forks or stops after {len(chain)} flops, at net {net} ({loads})"):
                break
            flop = loads[0][0]
            if not failures.check(flop not in stitched, f"chain {index} loops at {flop}"):
                break
            chain.append(flop)
            stitched.add(flop)
            net = pin_net.get((flop, "Q"))
        lengths[index] = len(chain)
        domains = {clock_of(flop) for flop in chain}
        wanted = "core_clk" if index < 14 else "pclk" if index == 14 else "sample_clk"
        failures.check(domains <= {wanted}, f"chain {index} shifts on {sorted(domains)}, the plan has {wanted}")
        if chain:
            failures.check(not sync_first.search(chain[-1]), f"chain {index} ends on synchroniser first stage {chain[-1]}")
        print(f"check_floorplan: chain {index}: {len(chain)} flops on {sorted(domains)}")
    failures.check(stitched == flops, f"{len(flops - stitched)} scan flops are on no chain")
    core_lengths = [lengths[i] for i in range(14)]
    failures.check(max(core_lengths) - min(core_lengths) <= 3, f"core_clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")

    used = read_used_spares(args.used_spares) if args.used_spares else {}
    check_spares(settings, placed, units, directions, clock_of, failures, used)

    if failures.items:
        sys.exit(f"check_floorplan: {len(failures.items)} failures")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
