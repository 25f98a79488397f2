#!/usr/bin/env python3
"""Cut the notch out of a top's abstract, so that the chip can use it.

The abstract's obstructions cover the whole die box on every layer. The
notch holds no cell, wire or pin shape of the top (its placement blockage
in the DEF marks it), so each obstruction over it becomes the L: the south
part at full width and the west part above it.
"""

import argparse
import re
import sys
from pathlib import Path


def notch_of(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not blockages:
        sys.exit(f"abstract_notch: no BLOCKAGES in {def_path}")
    found = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1))
    if not found:
        sys.exit(f"abstract_notch: no placement blockage in {def_path}")
    return [int(v) / units for v in found.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    args = parser.parse_args()

    x0, y0, x1, y1 = notch_of(args.def_file)
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    size = next((re.search(r"SIZE ([\d.]+) BY ([\d.]+)", line) for line in lines if "SIZE" in line), None)
    if not size:
        sys.exit(f"abstract_notch: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(x1 - width) > 1e-6 or abs(y1 - height) > 1e-6:
        sys.exit(f"abstract_notch: the blockage ({x0} {y0}) ({x1} {y1}) is not a notch at the "
                 f"north-east corner of {width} x {height}")

    out = []
    in_obs = False
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = re.fullmatch(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", stripped) if in_obs else None
        if match and [float(v) for v in match.groups()] == [0.0, 0.0, width, height]:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}RECT  0 0 {width:g} {y0:g} ;\n")
            out.append(f"{indent}RECT  0 {y0:g} {x0:g} {height:g} ;\n")
            cut += 1
        else:
            out.append(line)
    if cut == 0:
        sys.exit(f"abstract_notch: no obstruction of the whole die in {args.lef}")
    Path(args.lef).write_text("".join(out))
    print(f"abstract_notch: {cut} obstructions cut to the L, notch from ({x0:g}, {y0:g})")


if __name__ == "__main__":
    main()
