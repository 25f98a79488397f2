#!/usr/bin/env python3
"""Write placed DEFs with one floorplan fault each, for the floorplan checks' self-test."""

import argparse
import re
import sys
from pathlib import Path


def move_pin_north(text, pin):
    """Put a south-edge pin on the north edge, at the same x."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    top = int(die.group(4))
    pattern = re.compile(r"(^    - " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) )(-?\d+)( \) )N( ;)",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"make_floorplan_faults: pin {pin} not found")
    return pattern.sub(lambda m: f"{m.group(1)}{top - 120}{m.group(4)}S{m.group(5)}", text, count=1)


def turn_macro(text, instance):
    """Rotate one placed macro by 180 degrees, which puts its pins on the wrong edge."""
    pattern = re.compile(r"(^    - " + re.escape(instance) + r" \S+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", re.M)
    if not pattern.search(text):
        sys.exit(f"make_floorplan_faults: macro {instance} not found")
    return pattern.sub(lambda m: m.group(1) + "S ;", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="placed DEF of abt_tile")
    parser.add_argument("--top", required=True, help="placed DEF of abt_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "tile_pin_north.def").write_text(move_pin_north(Path(args.tile).read_text(), "grad[3]"))
    (out / "top_sram_turned.def").write_text(turn_macro(Path(args.top).read_text(), "u_mask_store.u_bank_0.u_macro"))
    print(f"make_floorplan_faults: two faulty DEFs in {out}")


if __name__ == "__main__":
    main()
