#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS streams of one block."""
import argparse
import collections
import sys
import time

import klayout.db as db

# sky130 stream layers, as (layer, datatype)
NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label", (64, 18): "dnwell", (64, 59): "pwell.pin",
    (122, 16): "pwell.pin", (65, 20): "diff", (65, 44): "tap", (65, 5): "diff.label", (66, 20): "poly",
    (66, 44): "licon1", (66, 5): "poly.label", (66, 15): "poly.res", (66, 83): "poly.short", (67, 20): "li1",
    (67, 16): "li1.pin", (67, 5): "li1.label", (67, 44): "mcon", (68, 20): "met1", (68, 16): "met1.pin",
    (68, 5): "met1.label", (68, 44): "via", (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (69, 44): "via2", (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label", (71, 44): "via4", (72, 20): "met5",
    (72, 16): "met5.pin", (72, 5): "met5.label", (72, 15): "met5.res", (78, 44): "hvtp", (93, 44): "nsdm",
    (94, 20): "psdm", (95, 20): "npc", (81, 4): "areaid.standardc", (235, 4): "prBoundary",
}

# Layers from the pin contacts (mcon) up; every other layer lies below mcon
METAL_LAYERS = {67: {44}, 68: None, 69: None, 70: None, 71: None, 72: None}

# Names that --fixed takes
GROUPS = {
    "mcon": [(67, 44)], "met1": [(68, 20), (68, 16), (68, 5)], "via": [(68, 44)],
    "met2": [(69, 20), (69, 16), (69, 5)], "via2": [(69, 44)], "met3": [(70, 20), (70, 16), (70, 5)],
    "via3": [(70, 44)], "met4": [(71, 20), (71, 16), (71, 5)], "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16), (72, 5), (72, 15)],
}


def layer_name(key):
    return f"{key[0]}/{key[1]} ({NAMES[key]})" if key in NAMES else f"{key[0]}/{key[1]}"


def above_mcon(key):
    if key[0] not in METAL_LAYERS:
        return False
    datatypes = METAL_LAYERS[key[0]]
    return datatypes is None or key[1] in datatypes


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"compare_gds_layers: FAIL no cell {top_name} in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def instance_key(instance):
    key = f"{instance.cell.name} {instance.dcplx_trans}"
    if instance.is_regular_array():
        key += f" {instance.da} {instance.db} {instance.na} {instance.nb}"
    return key


def cell_signature(cell, layers):
    shapes = {}
    for key, index in layers.items():
        listed = sorted(str(shape) for shape in cell.shapes(index).each())
        if listed:
            shapes[key] = listed
    children = sorted(instance_key(instance) for instance in cell.each_inst())
    return shapes, children


def cell_layers(layout, cell, layers):
    """Layers on which a cell or its children hold shapes"""
    return {key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--top", default="vector_tracker")
    parser.add_argument("--fixed", default="", help="comma-separated metal and via layers that must not change either")
    parser.add_argument("--margin", type=float, default=0.5, help="margin around each difference, in um")
    args = parser.parse_args()
    fixed = set()
    for name in filter(None, args.fixed.split(",")):
        if name not in GROUPS:
            sys.exit(f"compare_gds_layers: FAIL unknown layer {name} in --fixed")
        fixed.update(GROUPS[name])

    # Read both streams
    start = time.time()
    before, before_top, before_layers = read(args.before, args.top)
    after, after_top, after_layers = read(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"compare_gds_layers: FAIL database units differ ({before.dbu} and {after.dbu})")
    print(f"compare_gds_layers: read {args.before} and {args.after} in {time.time() - start:.1f} s")
    keys = sorted(set(before_layers) | set(after_layers))
    empty_before = before.layer(db.LayerInfo(10000, 0))
    empty_after = after.layer(db.LayerInfo(10000, 0))
    index_before = {key: before_layers.get(key, empty_before) for key in keys}
    index_after = {key: after_layers.get(key, empty_after) for key in keys}
    failures = []
    if before_top.bbox() != after_top.bbox():
        failures.append(f"the extent of {args.top} differs: {before_top.bbox()} and {after_top.bbox()}")

    # Compare every cell below the top by its own shapes and children
    # A cell that changed counts as a change of each of its layers.
    changed_layers = collections.defaultdict(list)
    before_cells = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    after_cells = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    compared = 0
    for name in sorted(set(before_cells) & set(after_cells)):
        if cell_signature(before_cells[name], index_before) != cell_signature(after_cells[name], index_after):
            for key in cell_layers(before, before_cells[name], index_before) | cell_layers(after, after_cells[name], index_after):
                changed_layers[key].append(f"cell {name} differs")
        compared += 1
    print(f"compare_gds_layers: {compared} cells below the top compared, "
          f"{len(set(before_cells) - set(after_cells))} only before, {len(set(after_cells) - set(before_cells))} only after")

    # Find what differs in the top: placed instances and drawn shapes
    windows = collections.defaultdict(db.Region)
    margin = int(round(args.margin / before.dbu))
    counts = {}
    for label, layout, top, indexes in (("before", before, before_top, index_before), ("after", after, after_top, index_after)):
        counts[label] = collections.Counter(instance_key(instance) for instance in top.each_inst())
    for label, layout, top, indexes, other in (("before", before, before_top, index_before, "after"),
                                              ("after", after, after_top, index_after, "before")):
        extra = counts[label] - counts[other]
        layer_cache = {}
        for instance in top.each_inst():
            key = instance_key(instance)
            if extra[key] <= 0:
                continue
            extra[key] -= 1
            if instance.cell.name not in layer_cache:
                layer_cache[instance.cell.name] = cell_layers(layout, instance.cell, indexes)
            box = instance.bbox().enlarged(margin, margin)
            for layer in layer_cache[instance.cell.name]:
                windows[layer].insert(box)
    moved = sum((counts["before"] - counts["after"]).values()) + sum((counts["after"] - counts["before"]).values())
    print(f"compare_gds_layers: {sum(counts['before'].values())} and {sum(counts['after'].values())} instances in the top, "
          f"{moved} not matched")
    for key in keys:
        shapes = {}
        for label, top, indexes in (("before", before_top, index_before), ("after", after_top, index_after)):
            shapes[label] = collections.Counter(str(shape) for shape in top.shapes(indexes[key]).each())
        for label, top, indexes, other in (("before", before_top, index_before, "after"),
                                          ("after", after_top, index_after, "before")):
            extra = shapes[label] - shapes[other]
            if not extra:
                continue
            for shape in top.shapes(indexes[key]).each():
                text = str(shape)
                if extra[text] > 0:
                    extra[text] -= 1
                    windows[key].insert(shape.bbox().enlarged(margin, margin))

    # Compare the merged geometry of each layer where something differs
    # A via that moves inside a pin leaves the pin layer's mask as it was,
    # so layers are compared as drawn masks, not as lists of shapes.
    start = time.time()
    for key in keys:
        if key not in windows:
            continue
        region = windows[key].merged()
        area = 0
        places = 0
        first = None
        for polygon in region.each():
            box = polygon.bbox()
            clip = db.Region(box)
            mask_before = db.Region(before_top.begin_shapes_rec_touching(index_before[key], box)) & clip
            mask_after = db.Region(after_top.begin_shapes_rec_touching(index_after[key], box)) & clip
            difference = mask_before ^ mask_after
            if not difference.is_empty():
                places += 1
                area += difference.area()
                if first is None:
                    first = difference.bbox()
        if places:
            changed_layers[key].append(f"{places} places, {area * before.dbu * before.dbu:.3f} um2, "
                                       f"first at {first.to_dtype(before.dbu)}")
    print(f"compare_gds_layers: masks compared in {time.time() - start:.1f} s")

    # Report
    for key in keys:
        if key in changed_layers:
            kind = "FAIL" if not above_mcon(key) or key in fixed else "changed"
            print(f"compare_gds_layers: {kind} {layer_name(key)}: {'; '.join(changed_layers[key][:3])}")
            if kind == "FAIL":
                failures.append(f"{layer_name(key)} changed")
    unchanged = [layer_name(key) for key in keys if key not in changed_layers]
    print(f"compare_gds_layers: {len(unchanged)} layers unchanged: {', '.join(unchanged)}")
    changed = [layer_name(key) for key in keys if key in changed_layers]
    print(f"compare_gds_layers: layers that change: {', '.join(changed) if changed else 'none'}")
    if failures:
        for failure in failures:
            print(f"compare_gds_layers: FAIL {failure}")
        return 1
    print("compare_gds_layers: PASS no change below mcon" + (f" or on {args.fixed}" if args.fixed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
