#!/usr/bin/env python3
"""What the ECO changed in the top's GDS: the top cell's own shapes per layer, and the cells placed in it."""

import argparse
import sys
from collections import Counter

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        area = sum(shape.polygon.area() for shape in shapes.each() if shape.is_box() or shape.is_polygon() or shape.is_path())
        layers[(info.layer, info.datatype)] = (shapes.size(), area * layout.dbu * layout.dbu)
    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += 1
    return layers, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers_before, placed_before = read(args.base)
    layers_after, placed_after = read(args.eco)
    if not layers_before or not layers_after:
        sys.exit("gds layers: a GDS without layers")
    lines = ["Shapes of the top cell itself, by layer",
             "layer     shapes before  shapes after   area before um2  area after um2  changed"]
    changed = 0
    keys = sorted(set(layers_before) | set(layers_after))
    for key in keys:
        shapes_before, area_before = layers_before.get(key, (0, 0.0))
        shapes_after, area_after = layers_after.get(key, (0, 0.0))
        differs = shapes_before != shapes_after or abs(area_before - area_after) > 1e-6
        changed += differs
        lines.append(f"{key[0]:>3}/{key[1]:<3} {shapes_before:>14} {shapes_after:>13} {area_before:>17.3f} "
                     f"{area_after:>15.3f}  {'yes' if differs else 'no'}")
    lines.append(f"{changed} of {len(keys)} layers changed in the top cell")
    lines.append("Cells placed in the top cell, where the count changed")
    for name in sorted(set(placed_before) | set(placed_after)):
        if placed_before[name] != placed_after[name]:
            lines.append(f"  {name:<28} {placed_before[name]:>7} {placed_after[name]:>7}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
