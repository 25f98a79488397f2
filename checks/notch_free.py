#!/usr/bin/env python3
"""A top's abstract against its notch: no obstruction or pin shape in it, the L still blocked."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from footprint import FootprintError, read_lef  # noqa: E402


class NotchError(Exception):
    pass


def read_def(path):
    """Database units, die box and the notch, all in database units."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise NotchError(f"{path}: no UNITS or no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    placement = re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           blockages.group(1) if blockages else "")
    corner = [box for box in (tuple(int(value) for value in found) for found in placement)
              if box[2:] == die[2:] and box[0] > die[0] and box[1] > die[1]]
    if len(corner) != 1:
        raise NotchError(f"{path}: {len(corner)} placement blockages reach the die's north-east corner, "
                         "so the notch is not known")
    return int(units.group(1)), die, corner[0]


def box_of(figure, units):
    """Bounding box of a drawn figure in database units, or None for a via."""
    words = figure.split()
    if words[0] == "MASK":
        words = words[2:]
    if words[0] == "VIA":
        return None
    if words[0] == "PATH":
        half = Decimal(words[2]) / 2
        words = words[3:]
    else:
        half = Decimal(0)
        words = words[1:]
    xs = [Decimal(value) for value in words[0::2]]
    ys = [Decimal(value) for value in words[1::2]]
    scaled = [(min(xs) - half) * units, (min(ys) - half) * units, (max(xs) + half) * units, (max(ys) + half) * units]
    return tuple(int(value.to_integral_value()) for value in scaled)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def uncovered(area, boxes):
    """Part of the area that no box covers, in square database units."""
    xs = sorted({area[0], area[2]} | {x for box in boxes for x in (box[0], box[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for box in boxes for y in (box[1], box[3]) if area[1] < y < area[3]})
    left = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                left += (x1 - x0) * (y1 - y0)
    return left


def check(lef, cell, def_path):
    failures = []
    units, die, notch = read_def(def_path)
    macros = read_lef(lef)
    if cell not in macros:
        raise NotchError(f"{lef} has no MACRO {cell} (it has {', '.join(sorted(macros))})")
    macro = macros[cell]
    square = units * units

    width, _, height = macro.outline.get("SIZE", "0 BY 0").split()
    size = (int(Decimal(width) * units), int(Decimal(height) * units))
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        failures.append(f"{cell}: SIZE {width} BY {height} is not the die of {def_path}")
    if macro.outline.get("ORIGIN", "0 0") != "0 0":
        failures.append(f"{cell}: ORIGIN {macro.outline['ORIGIN']}, the check takes 0 0")

    # Notch free
    layers = {}
    for layer, figure in macro.obs:
        box = box_of(figure, units)
        if box is None:
            failures.append(f"{cell}: obstruction {figure} is a via, which the check does not place")
            continue
        layers.setdefault(layer, []).append(box)
        inside = overlap(box, notch)
        if inside:
            failures.append(f"{cell}: obstruction on {layer}, {figure}, covers {inside / square:.3f} um2 of the notch")
    for name, pin in macro.pins.items():
        for port in pin.ports:
            for layer, figure in port:
                box = box_of(figure, units)
                if box is not None and overlap(box, notch):
                    failures.append(f"{cell}: pin {name} has a shape on {layer}, {figure}, inside the notch")

    # The L still blocked, on every layer that has obstructions
    if not layers:
        failures.append(f"{cell}: no obstructions")
    south = (die[0], die[1], die[2], notch[1])
    west = (die[0], notch[1], notch[0], die[3])
    for layer, boxes in layers.items():
        left = uncovered(south, boxes) + uncovered(west, boxes)
        if left:
            failures.append(f"{cell}: obstructions on {layer} leave {left / square:.3f} um2 of the L uncovered")

    notch_text = (f"notch from ({notch[0] / units:.3f}, {notch[1] / units:.3f}), "
                  f"{(notch[2] - notch[0]) / units:.3f} x {(notch[3] - notch[1]) / units:.3f} um")
    summary = f"{cell}: {notch_text}, {sum(len(boxes) for boxes in layers.values())} obstructions on {len(layers)} layers"
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--cell", required=True, help="its MACRO")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF, whose placement blockage is the notch")
    args = parser.parse_args()

    try:
        failures, summary = check(args.lef, args.cell, args.def_file)
    except (OSError, FootprintError, NotchError) as error:
        failures, summary = [str(error)], None
    if summary:
        print(f"notch-free: {summary}")
    for failure in failures:
        print(f"notch-free: FAIL {failure}")
    print("notch-free: " + ("FAIL" if failures else f"PASS, {args.lef} leaves the notch free and blocks the L"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"notch-free: FAIL stopped: {error!r}")
        sys.exit(2)
