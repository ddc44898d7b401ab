#!/usr/bin/env python3
"""SRAM estimate room table."""
import pathlib
import re
import sys

LINE = re.compile(r"^(\S+) (sky130_sram_\S+) (address|read) (max|min) (-?\d+\.\d+) (>?\d+(?:\.\d+)?) (-?\d+\.\d+)$")
COLUMNS = [
    ("address", "max", "Address setup, ss aged: largest factor (slack)"),
    ("read", "max", "Read data setup, ss aged: largest factor (slack)"),
    ("address", "min", "Address hold, ff: smallest factor (slack, room above a 0 ns check)"),
    ("read", "min", "Read data hold, ff: smallest factor (slack)"),
]


def read_room(path):
    if not path.is_file():
        raise SystemExit(f"sram_room: {path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"sram_room: {path}:{number}: cannot read '{line}'")
        name, macro_type, kind, side, slack, factor, far = match.groups()
        rows[name, kind, side] = (macro_type, float(slack), factor, float(far))
    return rows


def main():
    folder = pathlib.Path(sys.argv[1])
    rows = {**read_room(folder / "room_ss.txt"), **read_room(folder / "room_ff.txt")}
    macros = sorted({key[0] for key in rows})
    for name in macros:
        for kind, side, _ in COLUMNS:
            if (name, kind, side) not in rows:
                raise SystemExit(f"sram_room: {name} has no {kind} {side} figure")

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Macro", "     - Type"]
    lines += [f"     - {title}" for _, _, title in COLUMNS]
    for name in macros:
        macro_type = rows[name, "read", "max"][0]
        lines += [f"   * - ``{name.removesuffix('.u_macro')}``", f"     - {macro_type.removeprefix('sky130_sram_')}"]
        for kind, side, _ in COLUMNS:
            _, slack, factor, far = rows[name, kind, side]
            text = f"{factor} ({slack:.2f} ns)"
            if kind == "address" and side == "min":
                text = f"{factor} ({slack:.2f} ns, {far:.2f} ns)"
            lines.append(f"     - {text}")
    print("\n".join(lines))

    for macro_type in sorted({value[0] for value in rows.values()}):
        for kind, side, title in COLUMNS:
            factors = [rows[key][2] for key in rows if key[1:] == (kind, side) and rows[key][0] == macro_type]
            bound = min if side == "max" else max
            values = [float(factor.lstrip(">")) for factor in factors]
            print(f"sram_room: {macro_type}: {title}: {bound(values):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
