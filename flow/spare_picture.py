#!/usr/bin/env python3
"""Picture of a routed top from its GDS, with its spare islands marked and,
for a metal fix, the spares that it took and the wires of its nets."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s+- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
# Cell outlines, first metal and the routing layers up to M4, which show the
# rows, the tiles and the channels without the upper grid
SHOWN = {17, 19, 20, 30, 40}
ISLANDS, USED, WIRES = 1000, 1001, 1002
COLOURS = {ISLANDS: 0x00E0FF, USED: 0xFFFF00, WIRES: 0xFF2020}


def nets_of(def_text, names):
    """Each named net's wire segments, as (x0, y0, x1, y1) in um."""
    section = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    segments = []
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in names or "ROUTED" not in statement:
            continue
        routing = statement.split("+ ROUTED", 1)[1]
        for piece in routing.split("NEW"):
            points = []
            for x, y in POINT.findall(piece):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            segments.extend((a[0] / 1000, a[1] / 1000, b[0] / 1000, b[1] / 1000) for a, b in zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fix-nets", help="the nets that a fix routed again, one a line")
    parser.add_argument("--used", help="the fix's spare report, whose spare_ names are the spares it took")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layers = {number: layout.layer(db.LayerInfo(number, 0)) for number in COLOURS}

    used = set(re.findall(r"\b(spare_\S+)", Path(args.used).read_text())) if args.used else set()
    def_text = Path(args.def_file).read_text()
    islands = 0
    for line in def_text.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        x, y = int(match[3]) / 1000, int(match[4]) / 1000
        name = match[1]
        size = 4.0 if name in used else 3.0
        top.shapes(layers[USED if name in used else ISLANDS]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        islands += 1
    if islands == 0:
        sys.exit(f"spare picture: no spare cell in {args.def_file}")

    wires = 0
    if args.fix_nets:
        names = {line.strip() for line in Path(args.fix_nets).read_text().splitlines() if line.strip()}
        for x0, y0, x1, y1 in nets_of(def_text, names):
            top.shapes(layers[WIRES]).insert(db.DBox(min(x0, x1) - 0.6, min(y0, y1) - 0.6, max(x0, x1) + 0.6, max(y0, y1) + 0.6))
            wires += 1
        if wires == 0:
            sys.exit("spare picture: no wire of the fix's nets found")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer in COLOURS and properties.source_datatype == 0:
            properties.fill_color = COLOURS[properties.source_layer]
            properties.frame_color = COLOURS[properties.source_layer]
            properties.dither_pattern = 0
        else:
            properties.visible = properties.source_layer in SHOWN
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.save_image(args.out, 1400, 620)
    print(f"spare picture: {islands} spare cells, {len(used)} taken, {wires} wire segments of the fix in {args.out}")


if __name__ == "__main__":
    main()
