#!/usr/bin/env python3
"""Cell count by unit from the synthesis report of a build that keeps every module."""
import re
import sys

# Each module is listed once, with its own cells and its instances of other
# modules. A unit's count adds the cells of the modules below it, without the
# SRAM macros. Variants of a module (name$1) count under its name.


def main():
    text = open(sys.argv[1]).read()
    own = {}
    below = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0].strip()
        if name == "design hierarchy":
            continue
        cells = re.search(r"^\s+(\d+)\s+[\d.]+ cells$", block, re.M)
        children = re.findall(r"^\s+(\d+)\s+-\s+  (\S+)$", block, re.M)
        macros = sum(int(n) for n, cell in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(sky130_sram\S+)$", block, re.M))
        count = int(cells.group(1)) if cells else 0
        own[name] = count - sum(int(n) for n, _ in children) - macros
        below[name] = [(int(n), child) for n, child in children]

    def total(name):
        return own.get(name, 0) + sum(n * total(child) for n, child in below.get(name, []))

    tops = set(own) - {child for children in below.values() for _, child in children}
    sums = {}
    for name in own:
        key = re.sub(r"\$\d+$", "", name)
        sums[key] = sums.get(key, 0) + total(name) * max(1, sum(n for children in below.values() for n, c in children if c == name))
    print(f"{'module':24} {'cells':>8}  (SRAM macros left out; a module counts with everything below it)")
    for name in sorted(sums, key=lambda n: (n not in tops, -sums[n])):
        print(f"{name:24} {sums[name]:8d}")


if __name__ == "__main__":
    main()
