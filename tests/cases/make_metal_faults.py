"""Faulty copies of a metal fix's routed DEF: one with a logic cell moved by a
site, one with a cell resized, each of which the fix's comparison must
fail."""

import argparse
import re
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(\s+.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.def_path).read_text().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    target = None
    for index in range(start + 1, len(lines)):
        match = COMPONENT.match(lines[index].rstrip("\n"))
        if match and re.match(r"NAND2x1_ASAP7_75t_R$", match[4]) and not match[2].startswith("spare_"):
            target = (index, match)
            break
    if target is None:
        raise SystemExit("make_metal_faults: no NAND2x1 logic cell to change")
    index, match = target
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    moved = list(lines)
    moved[index] = f"{match[1]}{match[2]}{match[3]}{match[4]}{match[5]}{int(match[6]) + 54}{match[7]}\n"
    (out / "moved.def").write_text("".join(moved))

    resized = list(lines)
    resized[index] = f"{match[1]}{match[2]}{match[3]}NAND2x2_ASAP7_75t_R{match[5]}{match[6]}{match[7]}\n"
    (out / "resized.def").write_text("".join(resized))
    print(f"make_metal_faults: {match[2]} moved and resized in {out}")


if __name__ == "__main__":
    main()
