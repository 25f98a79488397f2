#!/usr/bin/env python3
"""File list of the reset check, with copies of the kit's cell models for each flavour that the netlists use."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|macromodule|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
BODY = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)^\s*endmodule", re.M | re.S)
KEYWORDS = {"module", "macromodule", "primitive", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
RVT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
# The kit models RVT cells alone
OTHER_FLAVOURS = {"L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")


def flavour_copy(model, out, suffix):
    """Write the model with every RVT cell renamed to its twin of another flavour."""
    # The kit's models share their primitives behind include guards, so the
    # copy, read after the original, defines only the cells.
    copy = out / model.name.replace("_RVT_", f"_{OTHER_FLAVOURS[suffix]}_")
    copy.write_text(RVT_SUFFIX.sub(f"_ASAP7_75t_{suffix}", model.read_text()))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--source", action="append", default=[], type=Path, help="RTL or memory model")
    parser.add_argument("--netlist", action="append", default=[], type=Path)
    parser.add_argument("--model", action="append", default=[], type=Path, help="kit cell model, RVT")
    args = parser.parse_args()

    given = args.source + args.netlist + args.model + [args.bench]
    missing = [str(path) for path in given if not path.is_file()]
    if missing:
        print("reset_x: missing " + ", ".join(missing), file=sys.stderr)
        return 1

    files = args.source + args.netlist + args.model
    if args.netlist:
        cells = {}
        for netlist in args.netlist:
            for name, body in BODY.findall(netlist.read_text()):
                cells[name] = [cell for cell, _ in INSTANCE.findall(body) if cell not in KEYWORDS]
        used = {cell for module in cells.values() for cell in module}

        models = args.out / "models"
        models.mkdir(parents=True, exist_ok=True)
        flavours = {match.group(1) for match in map(FLAVOUR.search, used) if match}
        for suffix in OTHER_FLAVOURS:
            if suffix in flavours:
                files += [flavour_copy(model, models, suffix) for model in args.model if "_RVT_" in model.name]

        # Every cell of the netlists needs a model
        defined = set()
        for path in files:
            defined.update(MODULE.findall(path.read_text(errors="replace")))
        unmodelled = sorted(used - defined)
        if unmodelled:
            print("reset_x: no model for " + ", ".join(unmodelled), file=sys.stderr)
            return 1

        def flat(name):
            return sum(flat(cell) if cell in cells else 1 for cell in cells[name])

        tops = [name for name in cells if all(name not in module for module in cells.values())]
        for name in tops:
            print(f"reset_x: {name} holds {flat(name)} cell and macro instances flat, of {len(used)} kinds")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "files.f").write_text("".join(f"{path}\n" for path in files + [args.bench]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
