#!/usr/bin/env python3
"""Cells added between synthesis and the placed layout."""
import argparse
import re
import sys
import textwrap
from collections import Counter

START_MARK = ".. cell table start"
END_MARK = ".. cell table end"
PHYSICAL = {
    "tapvpwrvgnd": "well taps",
    "decap": "decoupling cells",
    "fill": "fill cells",
}
MACRO = re.compile(r"^sky130_sram_")

# Groups of added cells, by the instance names that each flow step gives
GROUPS = [
    ("spare cells and their ties", re.compile(r"^spare_"), None),
    ("clock tree buffers and inverters", re.compile(r"^(clock_|pclk_|sample_clk_)"), None),
    ("clock gate copies", re.compile(r"_copy_\d+$"), "sdlclkp"),
    ("buffers from timing-driven placement", re.compile(r"^rebuffer\d+$"), None),
    ("slew, load and fanout repair", re.compile(r"^(load_slew|fanout)\d+$"), None),
    ("port buffers", re.compile(r"^(input|output)\d+$"), None),
    ("cells remapped by setup repair", re.compile(r"^remap\d+$"), None),
    ("hold buffers", re.compile(r"^hold\d+$"), None),
    ("antenna diodes and buffers", re.compile(r"^(ANTENNA_|antbuf|antload)\d+$"), None),
    ("scan output gates and buffers", re.compile(r"^scan_out_(gate|buffer)_\d+$"), None),
    ("tie cells", re.compile(r""), "conb"),
]


class CountError(Exception):
    pass


def family(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise CountError(f"no sky130 cell in {path}")
    return cells


def read_def(path):
    cells = {}
    expected = None
    ended = False
    try:
        with open(path) as handle:
            for line in handle:
                if expected is None:
                    header = re.match(r"^COMPONENTS (\d+) ;", line)
                    if header:
                        expected = int(header.group(1))
                    continue
                if line.startswith("END COMPONENTS"):
                    ended = True
                    break
                words = line.split()
                if words and words[0] == "-":
                    if len(words) < 3:
                        raise CountError(f"{path}: cannot read '{line.strip()}'")
                    cells[words[1].replace("\\", "")] = words[2]
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")
    if expected is None:
        raise CountError(f"no COMPONENTS section in {path}")
    if not ended:
        raise CountError(f"{path} ends inside its COMPONENTS section")
    if len(cells) != expected:
        raise CountError(f"{path} declares {expected} components and lists {len(cells)}")
    return cells


def group_of(name, master):
    for label, pattern, master_family in GROUPS:
        if master_family and family(master) != master_family:
            continue
        if pattern.search(name):
            return label
    return None


def count(netlist, layout):
    synthesized = {n: m for n, m in netlist.items() if not MACRO.match(m)}
    physical = Counter()
    macros = 0
    added = Counter()
    masters = {label: Counter() for label, _, _ in GROUPS}
    unknown = []
    for name, master in layout.items():
        if MACRO.match(master):
            macros += 1
        elif family(master) in PHYSICAL:
            physical[family(master)] += 1
        elif name not in synthesized:
            label = group_of(name, master)
            if label is None:
                unknown.append(f"{name} ({master})")
                continue
            added[label] += 1
            masters[label][family(master)] += 1
    if unknown:
        raise CountError(f"{len(unknown)} added cells fit no group: " + ", ".join(unknown[:5]))
    removed = sum(1 for name in synthesized if name not in layout)
    placed = len(layout) - macros - sum(physical.values())
    if len(synthesized) - removed + sum(added.values()) != placed:
        raise CountError("synthesized less removed plus added cells differs from the placed count")
    return {
        "synthesized": len(synthesized), "removed": removed, "added": added, "masters": masters,
        "placed": placed, "macros": macros, "physical": physical,
    }


def text_report(result):
    lines = [f"{'synthesized standard cells':<40} {result['synthesized']:>8,}",
             f"{'removed or replaced after synthesis':<40} {-result['removed']:>8,}"]
    for label, _, _ in GROUPS:
        number = result["added"][label]
        top = ", ".join(f"{m} {c}" for m, c in result["masters"][label].most_common(4))
        lines.append(f"{label:<40} {number:>8,}  {top}")
    lines.append(f"{'placed standard cells':<40} {result['placed']:>8,}")
    for key, label in PHYSICAL.items():
        lines.append(f"{label + ', not counted':<40} {result['physical'][key]:>8,}")
    lines.append(f"{'SRAM macros, not counted':<40} {result['macros']:>8,}")
    return "\n".join(lines)


def rst_table(result, build):
    source = f" of {build}" if build else ""
    caption = (f"Counted by ``scripts/cell_growth.py`` from the synthesized netlist and the "
               f"final DEF{source}. Added cells are grouped by the names that each flow step "
               "gives them.")
    lines = [START_MARK, ""] + textwrap.wrap(caption, 76) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cells",
        "     - Count",
        "   * - synthesized standard cells",
        f"     - {result['synthesized']:,}",
        "   * - removed or replaced after synthesis",
        f"     - -{result['removed']:,}",
    ]
    for label, _, _ in GROUPS:
        lines += [f"   * - {label}", f"     - +{result['added'][label]:,}"]
    lines += ["   * - placed standard cells", f"     - {result['placed']:,}"]
    for key, label in PHYSICAL.items():
        lines += [f"   * - {label}, not counted", f"     - {result['physical'][key]:,}"]
    lines += ["", END_MARK]
    return "\n".join(lines) + "\n"


def update_document(path, block):
    text = open(path).read()
    start = text.find(START_MARK)
    end = text.find(END_MARK)
    if start < 0 or end < start:
        raise CountError(f"{path} has no '{START_MARK}' ... '{END_MARK}' block")
    end += len(END_MARK) + 1
    with open(path, "w") as handle:
        handle.write(text[:start] + block + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--update", metavar="DOC", help="replace the cell table block in DOC")
    parser.add_argument("--build", help="build that the files come from, for the caption")
    args = parser.parse_args()

    try:
        print(f"cell_growth: reading {args.netlist}", file=sys.stderr)
        netlist = read_netlist(args.netlist)
        print(f"cell_growth: reading {args.def_file}", file=sys.stderr)
        layout = read_def(args.def_file)
        result = count(netlist, layout)
    except CountError as error:
        print(f"cell_growth: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"cell_growth: {result['synthesized']:,} cells at synthesis, "
          f"{result['placed']:,} placed", file=sys.stderr)

    if args.update:
        try:
            update_document(args.update, rst_table(result, args.build))
        except (CountError, OSError) as error:
            print(f"cell_growth: FAIL: {error}", file=sys.stderr)
            return 1
        print(f"cell_growth: wrote the table into {args.update}", file=sys.stderr)
    elif args.rst:
        sys.stdout.write(rst_table(result, args.build))
    else:
        print(text_report(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
