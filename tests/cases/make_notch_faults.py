#!/usr/bin/env python3
"""Write a top's abstract with one notch fault each, for the notch check's self-test."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def notch_corner(def_path):
    """Inner corner of the notch in microns, from the DEF's placement blockage at the north-east corner."""
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    for found in re.findall(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        box = [int(value) for value in found]
        if box[2:] == die:
            return Decimal(box[0]) / units, Decimal(box[1]) / units
    sys.exit(f"make_notch_faults: no notch blockage in {def_path}")


def obs_block(text):
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit("make_notch_faults: no OBS")
    return match


def size_words(text):
    match = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match:
        sys.exit("make_notch_faults: no SIZE")
    return match.groups()


def uncut(text):
    """Each layer's obstructions back to one over the whole box, as the views session writes them."""
    width, height = size_words(text)
    block = obs_block(text)
    lines = []
    rect_written = False
    for line in block.group(1).splitlines(keepends=True):
        if line.strip().startswith("LAYER"):
            rect_written = False
            lines.append(line)
        elif line.strip().startswith("RECT"):
            if not rect_written:
                indent = line[:len(line) - len(line.lstrip())]
                lines.append(f"{indent}RECT  0 0 {width} {height} ;\n")
                rect_written = True
        else:
            lines.append(line)
    return text[:block.start(1)] + "".join(lines) + text[block.end(1):]


def corner(text, x, y):
    """A square micron of M7 just inside the notch's inner corner."""
    block = obs_block(text)
    extra = f"    LAYER M7 ;\n     RECT  {x} {y} {x + 1} {y + 1} ;\n"
    return text[:block.start(1)] + extra + text[block.start(1):]


def uncovered(text, x, y):
    """M4 without the west part of the L."""
    width, height = size_words(text)
    block = obs_block(text)
    west = re.compile(r"^\s*RECT\s+0 " + re.escape(str(y)) + r" " + re.escape(str(x)) + r" " + re.escape(height) + r" ;\n", re.M)
    layers = re.split(r"(?m)^(?=    LAYER )", block.group(1))
    for index, layer in enumerate(layers):
        if layer.startswith("    LAYER M4 ;"):
            layers[index] = west.sub("", layer, count=1)
    return text[:block.start(1)] + "".join(layers) + text[block.end(1):]


def pin_inside(text, pin, y):
    """The pin's first shape lifted a micron into the notch."""
    block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not block:
        sys.exit(f"make_notch_faults: pin {pin} not found")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
    if y2 > y:
        sys.exit(f"make_notch_faults: pin {pin} does not stand under the notch's horizontal edge")
    lift = y - y1 + 1
    moved = f"RECT  {x1} {y1 + lift} {x2} {y2 + lift} ;"
    return text[:block.start() + rect.start()] + moved + text[block.start() + rect.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path, help="good abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--pin", required=True, help="pin on the notch's horizontal edge")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cases", nargs="+", default=["uncut"])
    args = parser.parse_args()

    text = args.lef.read_text()
    x, y = notch_corner(args.def_file)
    makers = {
        "uncut": lambda: uncut(text),
        "corner": lambda: corner(text, x, y),
        "uncovered": lambda: uncovered(text, x, y),
        "pin_inside": lambda: pin_inside(text, args.pin, y),
    }
    unknown = set(args.cases) - set(makers)
    if unknown:
        sys.exit(f"make_notch_faults: no case {', '.join(sorted(unknown))}")
    for case in args.cases:
        faulty = makers[case]()
        if faulty == text:
            sys.exit(f"make_notch_faults: case {case} changed nothing")
        (args.out / case).mkdir(parents=True, exist_ok=True)
        (args.out / case / args.lef.name).write_text(faulty)
    print(f"make_notch_faults: {len(args.cases)} cases from {args.lef} in {args.out}")


if __name__ == "__main__":
    main()
