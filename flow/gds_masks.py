#!/usr/bin/env python3
"""The masks that a metal fix changes: the fix's GDS against its base's, layer by layer.

Every shape of every cell is compared, the top cell's own wiring and each
cell's layout, and the instances placed in each cell. A change on a layer
outside the allowed range of metals and vias, or to any placed instance,
fails the check.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """GDS layer and datatype to name, from the kit's KLayout technology file."""
    text = open(path).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"gds masks: no layer map in {path}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"gds masks: {path} has no top cell")
    return layout


def allowed_masks(span):
    match = re.fullmatch(r"M(\d)-M(\d)", span)
    if not match:
        sys.exit(f"gds masks: cannot read the range '{span}'")
    low, high = int(match[1]), int(match[2])
    metals = {f"M{index}" for index in range(low, high + 1)}
    vias = {f"V{index}" for index in range(low, high)}
    return metals | vias


def mask_of(name):
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--metal-only", required=True, help="the metals that may change, such as M1-M7, with the vias between them")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    allowed = allowed_masks(args.metal_only)
    base = read(args.base)
    eco = read(args.eco)

    failures = []
    lines = ["Masks of the fix against its base: the top's wiring with its vias, and every cell",
             f"{'layer':<12} {'wiring before':>14} {'wiring after':>13} {'cells changed':>14}  changed"]
    base_cells = {cell.name: cell for cell in base.each_cell()}
    eco_cells = {cell.name: cell for cell in eco.each_cell()}
    if set(base_cells) != set(eco_cells):
        failures.append(f"cells differ: {sorted(set(base_cells) ^ set(eco_cells))[:10]}")

    # Placed instances of every cell, the routing's vias aside
    def is_via(layout, index):
        return layout.cell(index).name.upper().startswith("VIA")

    for name in sorted(set(base_cells) & set(eco_cells)):
        before = sorted((base.cell(inst.cell_index).name, str(inst.trans)) for inst in base_cells[name].each_inst()
                        if not is_via(base, inst.cell_index))
        after = sorted((eco.cell(inst.cell_index).name, str(inst.trans)) for inst in eco_cells[name].each_inst()
                       if not is_via(eco, inst.cell_index))
        if before != after:
            failures.append(f"instances placed in {name} differ")

    # Shapes by layer: the top cell's own with its vias, and every other
    # cell's own
    def wiring(layout, top, index):
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.max_depth = 1
        shapes.unselect_all_cells()
        shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                   if cell.name.upper().startswith("VIA")])
        return db.Region(shapes)

    keys = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed_masks = set()
    base_top = base.top_cell()
    eco_top = eco.top_cell()
    for key in sorted(keys):
        name = names.get(key, f"{key[0]}/{key[1]}")
        base_index = base.find_layer(key[0], key[1])
        eco_index = eco.find_layer(key[0], key[1])
        top_before = wiring(base, base_top, base_index)
        top_after = wiring(eco, eco_top, eco_index)
        total_before = top_before.count()
        total_after = top_after.count()
        cells_changed = 0 if (top_before ^ top_after).is_empty() else 1
        for cell_name in sorted(set(base_cells) & set(eco_cells)):
            if cell_name == base_top.name or cell_name.upper().startswith("VIA"):
                continue
            before = db.Region(base_cells[cell_name].shapes(base_index)) if base_index is not None else db.Region()
            after = db.Region(eco_cells[cell_name].shapes(eco_index)) if eco_index is not None else db.Region()
            if not (before ^ after).is_empty():
                cells_changed += 1
        if base_index is not None and eco_index is not None:
            texts_before = sorted(str(shape.text) for shape in base_top.shapes(base_index).each() if shape.is_text())
            texts_after = sorted(str(shape.text) for shape in eco_top.shapes(eco_index).each() if shape.is_text())
            if texts_before != texts_after:
                cells_changed += 1
        differs = cells_changed > 0
        if differs:
            changed_masks.add(mask_of(name))
            if mask_of(name) not in allowed:
                failures.append(f"layer {name} ({key[0]}/{key[1]}) changed, outside {args.metal_only}")
        lines.append(f"{name:<12} {total_before:>14} {total_after:>13} {cells_changed:>14}  {'yes' if differs else 'no'}")
    lines.append(f"masks changed: {', '.join(sorted(changed_masks)) if changed_masks else 'none'}")
    if not changed_masks:
        failures.append("no mask changed: the fix's GDS equals its base's")
    lines.extend(f"FAIL {failure}" for failure in failures)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
