#!/usr/bin/env python3
"""Scan chains of a gate-level netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT_CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)")
PASS_CELL = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|bufinv|bufbuf)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(s)?dlclkp")
AND_GATE = re.compile(r"^sky130_fd_sc_hd__and2_\d")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
TYPE_WORDS = {"wire", "logic", "reg", "signed", "unsigned", "var", "tri"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(name):
    return name[1:] if name.startswith("\\") else name


# Pin directions of the cell and macro models
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        module = None
        direction = None
        for index, word in enumerate(words):
            if word == "module":
                module = words[index + 1]
                directions.setdefault(module, {})
                direction = None
            elif word == "endmodule":
                module = None
            elif module is None:
                continue
            elif word in ("input", "output", "inout"):
                direction = word
            elif word in (";", ")"):
                direction = None
            elif direction and (word[0].isalpha() or word[0] in "\\_"):
                if word in TYPE_WORDS or words[index - 1] in (":", "["):
                    continue
                directions[module][net_name(word)] = direction
    return directions


# Split a connection into bit nets, most significant first
def bits_of(words):
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            width = int(word.split("'")[0])
            nets.extend(["'const"] * width)
            index += 1
            continue
        name = net_name(word)
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            name = f"{name}[{words[index + 2]}]"
            index += 4
        else:
            index += 1
        nets.append(name)
    return nets


class Netlist:
    def __init__(self, path, top, directions):
        self.cells = {}
        self.ports = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            words = tokens(handle.read())
        self.parse(words, top)
        self.connect(directions)

    def parse(self, words, top):
        try:
            start = next(i for i in range(len(words) - 1)
                         if words[i] == "module" and net_name(words[i + 1]) == top)
        except StopIteration:
            raise NetlistError(f"no module {top}")
        index = words.index(";", start) + 1
        while words[index] != "endmodule":
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1
            head = statement[0]
            if head in ("input", "output", "inout"):
                self.declare_ports(head, statement[1:])
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equals = statement.index("=")
                target = bits_of(statement[1:equals])
                source = bits_of(statement[equals + 1:])
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.add_cell(statement)

    def declare_ports(self, direction, words):
        width = 1
        low = 0
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            high, low = max(high, low), min(high, low)
            width = high - low + 1
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = net_name(word)
            if width == 1:
                self.ports[name] = direction
            else:
                for bit in range(low, low + width):
                    self.ports[f"{name}[{bit}]"] = direction

    def add_cell(self, words):
        master, name = words[0], net_name(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            stop = index + 2
            while True:
                if words[stop] == "(":
                    depth += 1
                elif words[stop] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                stop += 1
            pins[pin] = bits_of(words[index + 3:stop])
            index = stop + 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self, directions):
        unknown = set()
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} in the cell models")
                for bit, net in enumerate(nets):
                    if net == "'const":
                        continue
                    net = self.resolve(net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "output":
                self.loads[net].append((None, port))
            else:
                self.drivers[net] = (None, port)
        if unknown:
            raise NetlistError("no cell model for " + ", ".join(sorted(unknown)))

    def master(self, cell):
        return self.cells[cell][0]

    def pin_net(self, cell, pin):
        nets = self.cells[cell][1].get(pin)
        if not nets or nets[0] == "'const":
            return None
        return self.resolve(nets[0])


# The input port that drives a net, through buffers and inverters
def source_port(netlist, net):
    for _ in range(64):
        if net is None or net not in netlist.drivers:
            return None
        driver, driver_pin = netlist.drivers[net]
        if driver is None:
            return driver_pin
        if not PASS_CELL.match(netlist.master(driver)):
            return None
        net = netlist.pin_net(driver, "A")
    return None


# Next stop on the shift path: a flop's SCD pin or an output port
# An AND gate whose other input is scan_mode passes the shift path, since
# scan_mode is high while the chains shift.
def shift_targets(netlist, net, inverted, seen):
    targets = []
    for cell, pin in netlist.loads.get(net, []):
        if cell is None:
            targets.append(("port", pin, inverted))
            continue
        master = netlist.master(cell)
        if pin == "SCD" and SCAN_FLOP.match(master):
            targets.append(("flop", cell, inverted))
        elif AND_GATE.match(master) and pin in ("A", "B") and cell not in seen:
            other = netlist.pin_net(cell, "B" if pin == "A" else "A")
            out_net = netlist.pin_net(cell, "X")
            if source_port(netlist, other) == "scan_mode" and out_net:
                seen.add(cell)
                targets.extend(shift_targets(netlist, out_net, inverted, seen))
        elif PASS_CELL.match(master) and cell not in seen:
            seen.add(cell)
            output = "Y" if "Y" in netlist.cells[cell][1] else "X"
            toggled = inverted ^ (output == "Y")
            out_net = netlist.pin_net(cell, output)
            if out_net:
                targets.extend(shift_targets(netlist, out_net, toggled, seen))
    return targets


# Clock port and active edge of a flop, through buffers and clock gates
def flop_clock(netlist, cell):
    pin = "CLK_N" if "CLK_N" in netlist.cells[cell][1] else "CLK"
    falling = pin == "CLK_N"
    net = netlist.pin_net(cell, pin)
    for _ in range(128):
        if net is None or net not in netlist.drivers:
            return "none", falling
        driver, driver_pin = netlist.drivers[net]
        if driver is None:
            return driver_pin, falling
        driver_master = netlist.master(driver)
        if CLOCK_GATE.match(driver_master):
            net = netlist.pin_net(driver, "CLK")
        elif PASS_CELL.match(driver_master):
            if driver_pin == "Y":
                falling = not falling
            net = netlist.pin_net(driver, "A")
        else:
            return f"logic ({driver_master})", falling
    return "loop", falling


def trace_chain(netlist, index):
    start = netlist.resolve(f"scan_in[{index}]")
    target_port = f"scan_out[{index}]"
    flops = []
    on_chain = set()
    net = start
    inverted = False
    while True:
        targets = shift_targets(netlist, net, inverted, set())
        flop_targets = [t for t in targets if t[0] == "flop"]
        port_targets = [t for t in targets if t[0] == "port" and t[1].startswith("scan_out[")]
        if len(flop_targets) > 1:
            names = ", ".join(t[1] for t in flop_targets[:4])
            raise NetlistError(f"chain {index} forks after {len(flops)} flops into {names}")
        if flop_targets:
            _, cell, inverted = flop_targets[0]
            if cell in on_chain:
                raise NetlistError(f"chain {index} loops back to {cell} after {len(flops)} flops")
            on_chain.add(cell)
            flops.append(cell)
            net = netlist.pin_net(cell, "Q")
            if net is None:
                raise NetlistError(f"chain {index}: {cell} has no Q net")
            continue
        if not port_targets:
            where = flops[-1] if flops else f"scan_in[{index}]"
            raise NetlistError(f"chain {index} ends at {where} after {len(flops)} flops, on no scan_out")
        if port_targets[0][1] != target_port or len(port_targets) > 1:
            names = ", ".join(t[1] for t in port_targets)
            raise NetlistError(f"chain {index} reaches {names}, not {target_port}")
        return flops, port_targets[0][2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="vector_tracker")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="*", default=[],
                        help="Verilog models that give the pin directions of macros")
    parser.add_argument("--include", help="write the chain table as a SystemVerilog include")
    parser.add_argument("--list", help="write every chain's flops, in shift order")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_CELLS)
    print(f"scan_chains: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist, args.top, read_directions([kit] + args.models))
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    scan_flops = {c for c, (m, _) in netlist.cells.items() if SCAN_FLOP.match(m)}
    plain_flops = sorted(c for c, (m, _) in netlist.cells.items() if PLAIN_FLOP.match(m))
    print(f"scan_chains: {len(netlist.cells)} cells, {len(scan_flops)} scan flops")

    # Trace each chain from its scan_in
    errors = []
    rows = []
    chained = set()
    for index in range(args.chains):
        try:
            flops, inverted = trace_chain(netlist, index)
        except NetlistError as error:
            errors.append(str(error))
            rows.append((index, "broken", "-", 0, False, []))
            continue
        clocks = {flop_clock(netlist, cell) for cell in flops}
        names = sorted({clock for clock, _ in clocks})
        if len(names) != 1:
            errors.append(f"chain {index} mixes clocks {', '.join(names)}")
        falling = sum(1 for cell in flops if flop_clock(netlist, cell)[1])
        edges = f"{falling} falling" if falling else "rising"
        rows.append((index, "/".join(names), edges, len(flops), inverted, flops))
        chained.update(flops)

    # Print the table
    print(f"{'chain':>5}  {'clock':<12} {'edges':<12} {'length':>6}  {'inverted':<8}  first .. last")
    for index, clock, edges, length, inverted, flops in rows:
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{index:>5}  {clock:<12} {edges:<12} {length:>6}  {'yes' if inverted else 'no':<8}  {ends}")
    total = sum(row[3] for row in rows)
    print(f"scan_chains: {total} flops on {args.chains} chains")

    # Flops that no chain reaches
    left = sorted(scan_flops - chained)
    if left:
        errors.append(f"{len(left)} scan flops are on no chain, {left[0]} among them")
    spare_flops = [cell for cell in plain_flops if cell.startswith("spare_")]
    plain_flops = [cell for cell in plain_flops if not cell.startswith("spare_")]
    if spare_flops:
        print(f"scan_chains: {len(spare_flops)} spare flops stand off the chains, {spare_flops[0]} .. {spare_flops[-1]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops have no scan input, {plain_flops[0]} among them")

    if args.include:
        with open(args.include, "w") as handle:
            handle.write("// Chain table written by scripts/scan_chains.py\n")
            handle.write(f"localparam int CHAINS = {args.chains};\n")
            lengths = ", ".join(str(row[3]) for row in rows)
            inversions = ", ".join("1" if row[4] else "0" for row in rows)
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inversions}}};\n")
            clocks = ", ".join(f'"{row[1]}"' for row in rows)
            handle.write(f"localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")
    if args.list:
        with open(args.list, "w") as handle:
            for index, clock, edges, length, inverted, flops in rows:
                for position, cell in enumerate(flops):
                    handle.write(f"{index} {position} {clock} {cell}\n")

    for error in errors:
        print(f"scan_chains: FAIL: {error}")
    if errors:
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
