#!/usr/bin/env python3
"""GDS of the routed block."""
import argparse
import os
import pathlib
import sys

import klayout.db as db

PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd"
SRAM_GDS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/gds"
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def read_def(def_file, lef_files):
    technology = db.Technology()
    technology.load(str(PLATFORM / "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("gds_file", type=pathlib.Path)
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("build/views"))
    parser.add_argument("--top", default="vector_tracker")
    parser.add_argument("--macros", type=int, default=10)
    args = parser.parse_args()

    # Read the routed DEF with the abstracts it was made from
    # LEF paths are given in full, because the technology file would look
    # for them beside the DEF and drop the signal vias without them.
    sram_lefs = sorted(args.views.glob("sky130_sram_*.lef"))
    lefs = [PLATFORM / "lef/sky130_fd_sc_hd.tlef", PLATFORM / "lef/sky130_fd_sc_hd_merged.lef", *sram_lefs]
    for path in lefs:
        if not path.exists():
            sys.exit(f"gds: {path} is missing")
    print(f"gds: reading {args.def_file}")
    layout = read_def(args.def_file, lefs)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Replace the abstracts by the cell layouts
    # Every cell but the top and the generated vias is emptied, and reading
    # the kit's GDS files into the same layout fills them by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    masters = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    used_srams = {name for name in masters if name.startswith("sky130_sram_")}
    sources = [PLATFORM / "gds/sky130_fd_sc_hd.gds", *(SRAM_GDS / f"{name}.gds" for name in sorted(used_srams))]
    for path in sources:
        if not path.exists():
            sys.exit(f"gds: {path} is missing")
        print(f"gds: merging {path.name}")
        layout.read(str(path))

    # Copy the block pins to drawn metal
    # The DEF pins come out on the pin datatype alone, where the top's wires
    # would stop short of them and the design rule deck would not see them.
    copied = 0
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    print(f"gds: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")

    args.gds_file.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.gds_file))
    print(f"gds: wrote {args.gds_file}")

    # Check the streamed file
    # It must hold every macro, a layout for every cell, and vias of the
    # wiring on every cut layer.
    written = db.Layout()
    written.read(str(args.gds_file))
    top = written.cell(args.top)
    faults = []
    if top is None:
        sys.exit(f"gds: FAIL no cell {args.top} in {args.gds_file}")
    macros = 0
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sky130_sram_"):
            macros += instance.size()
        if cell.bbox().empty():
            empty.add(cell.name)
    if macros != args.macros:
        faults.append(f"{macros} macros instead of {args.macros}")
    if empty:
        faults.append(f"{len(empty)} cells without layout, such as {sorted(empty)[0]}")
    via_cells = {instance.cell.cell_index() for instance in top.each_inst() if instance.cell.name.startswith("VIA")}
    for name, (number, datatype) in VIA_LAYERS.items():
        index = written.find_layer(number, datatype)
        if index is None or not any(not written.cell(cell).shapes(index).is_empty() for cell in via_cells):
            faults.append(f"no {name} in the wiring")
    if faults:
        print(f"gds: FAIL {'; '.join(faults)}")
        sys.exit(1)
    print(f"gds: PASS {macros} macros, every cell has a layout, vias on {', '.join(VIA_LAYERS)}")


if __name__ == "__main__":
    main()
