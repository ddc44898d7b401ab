#!/usr/bin/env python3
"""Run-time copies of the SRAM views."""
import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
GATE_AREA = "0.06"


# Drop the 0.04 ns limit of the address and mask pins, which no cell of the
# library meets. The constraints' 1.0 ns limit holds those pins instead.
def copy_liberty(macro, out):
    source = KIT / "lib" / f"{macro}_TT_1p8V_25C.lib"
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"sram_views: no 0.04 ns pin limit found in {source}")
    target = out / source.name
    target.write_text(text)
    print(f"sram_views: {target.name}: {count} pin limits removed")


# Give each signal input an antenna gate area, which the kit's abstract
# lacks, so that antenna repair protects these pins.
def copy_lef(macro, out):
    source = KIT / "lef" / f"{macro}.lef"
    text = source.read_text()
    added = 0

    def add_area(match):
        nonlocal added
        added += 1
        return match.group(0) + f"      ANTENNAGATEAREA {GATE_AREA} ;\n"

    text = re.sub(r"^ *PIN \S+\n *DIRECTION INPUT ;\n", add_area, text, flags=re.M)
    if added == 0:
        sys.exit(f"sram_views: no input pin found in {source}")
    target = out / source.name
    target.write_text(text)
    print(f"sram_views: {target.name}: antenna gate area on {added} inputs")


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/views")
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        copy_liberty(macro, out)
        copy_lef(macro, out)


if __name__ == "__main__":
    main()
