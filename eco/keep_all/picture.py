#!/usr/bin/env python3
"""Picture of the routed top from its GDS, with the keep_all ECO's cells marked in yellow."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

NEW_CELL = re.compile(r"^\s+- (eco_keep_all_\S+|u_ring_node\.control_keep_all\S*|u_ring_node\.u_keep_all_sync\.\S+) "
                      r"(\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)")
# Cell outlines, first metal and the routing layers up to M4, which show the
# rows, the tiles and the channels without the upper grid
SHOWN = {17, 19, 20, 30, 40}
MARKER = 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that gives the new cells' places")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of new cells to mark")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marker = layout.layer(db.LayerInfo(MARKER, 0, "eco"))

    # A 5.5 um square on each new cell, which is a few microns across on a
    # 612 um die
    marked = 0
    for line in open(args.def_file):
        match = NEW_CELL.match(line)
        if match:
            x = int(match[3]) / 1000.0
            y = int(match[4]) / 1000.0
            top.shapes(marker).insert(db.DBox(x - 2.5, y - 2.5, x + 3.0, y + 3.0))
            marked += 1
    if marked != args.expect:
        sys.exit(f"picture: {marked} new cells in {args.def_file}, {args.expect} expected")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        if properties.source_layer == MARKER:
            properties.fill_color = 0xFFFF00
            properties.frame_color = 0xFFFF00
            properties.dither_pattern = 0
        else:
            properties.visible = properties.source_layer in SHOWN
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(args.out, 1400, 620)
    print(f"picture: {marked} new cells marked in {args.out}")


if __name__ == "__main__":
    main()
