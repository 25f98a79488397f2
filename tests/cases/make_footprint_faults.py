#!/usr/bin/env python3
"""Write abstracts with one footprint fault each, for the footprint check's self-test."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def pin_block(text, pin):
    match = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not match:
        sys.exit(f"make_footprint_faults: pin {pin} not found")
    return match


def outline(text):
    match = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match:
        sys.exit("make_footprint_faults: no SIZE")
    return Decimal(match.group(1)), Decimal(match.group(2))


def move_pin(text, pin, step):
    """Slide the pin's first shape along its edge."""
    block = pin_block(text, pin)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
    width, height = outline(text)
    if y1 == 0 or y2 == height:
        moved = (x1 + step, y1, x2 + step, y2)
    else:
        moved = (x1, y1 + step, x2, y2 + step)
    start = block.start() + rect.start()
    end = block.start() + rect.end()
    return text[:start] + "RECT  " + " ".join(str(value) for value in moved) + " ;" + text[end:]


def change_layer(text, pin):
    """Put the pin's first shape one metal lower, or higher on M1."""
    block = pin_block(text, pin)
    layer = re.search(r"LAYER M(\d+) ;", block.group(0))
    level = int(layer.group(1))
    other = level - 1 if level > 1 else level + 1
    start = block.start() + layer.start()
    return text[:start] + f"LAYER M{other} ;" + text[block.start() + layer.end():]


def change_size(text, step):
    width, height = outline(text)
    return re.sub(r"^  SIZE \S+ BY \S+ ;", f"  SIZE {width + step} BY {height} ;", text, count=1, flags=re.M)


def drop_pins(text):
    return re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)


def garble_rect(text, pin):
    """Leave one coordinate off the pin's first shape."""
    block = pin_block(text, pin)
    rect = re.search(r"RECT\s+(\S+ \S+ \S+) \S+ ;", block.group(0))
    start = block.start() + rect.start()
    return text[:start] + f"RECT  {rect.group(1)} ;" + text[block.start() + rect.end():]


def truncate(text, pin):
    """Cut the file inside the pin, as an interrupted write would."""
    block = pin_block(text, pin)
    return text[:block.start() + len(block.group(0)) // 2]


def add_obs_layer(text, layer):
    """One more blockage layer over the whole outline, which the check must only report.

    The tile's abstracts block up to M5, so a blockage on M7 is new to every
    grade's tile."""
    width, height = outline(text)
    match = re.search(r"^  OBS\n", text, re.M)
    if not match:
        sys.exit("make_footprint_faults: no OBS")
    extra = f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n"
    return text[:match.end()] + extra + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path, help="good abstract")
    parser.add_argument("--pin", required=True, help="signal pin to damage")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cases", nargs="+", default=["pin_moved"])
    args = parser.parse_args()

    text = args.lef.read_text()
    makers = {
        "pin_moved": lambda: move_pin(text, args.pin, Decimal("0.144")),
        "pin_layer": lambda: change_layer(text, args.pin),
        "size": lambda: change_size(text, Decimal("0.216")),
        "no_pins": lambda: drop_pins(text),
        "garbled": lambda: garble_rect(text, args.pin),
        "truncated": lambda: truncate(text, args.pin),
        "obs_only": lambda: add_obs_layer(text, "M7"),
    }
    unknown = set(args.cases) - set(makers)
    if unknown:
        sys.exit(f"make_footprint_faults: no case {', '.join(sorted(unknown))}")
    for case in args.cases:
        faulty = makers[case]()
        if faulty == text:
            sys.exit(f"make_footprint_faults: case {case} changed nothing")
        (args.out / case).mkdir(parents=True, exist_ok=True)
        (args.out / case / args.lef.name).write_text(faulty)
    print(f"make_footprint_faults: {len(args.cases)} cases from {args.lef} in {args.out}")


if __name__ == "__main__":
    main()
