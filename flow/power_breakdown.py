#!/usr/bin/env python3
"""Power at the workload by group, from a sign-off run's power folder and report."""

import argparse
import json
import re
import sys
from pathlib import Path

# Cells that the layout stages add, by instance name
ADDED = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repeaters", re.compile(r"^(rebuffer|split|wire|max_cap|max_length)\d")),
]


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off run's folder of one level")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that the sign-off adds to each instance of a macro")
    args = parser.parse_args()

    report_file = args.folder / "report.json"
    table_file = args.folder / "power" / "instances.tsv"
    groups_file = args.folder / "power" / "clocks.log"
    for path in (report_file, table_file, groups_file):
        if not path.is_file():
            fail(f"no {path}")
    figures = json.loads(report_file.read_text())["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report_file} has no {key}")
    added_mw = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        added_mw[cell] = float(value)

    # Group of each instance as the sign-off's power run gave it
    group = {}
    for line in groups_file.read_text().splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "GROUP":
            group[parts[2]] = parts[1]

    sums = {}
    counts = {}
    rows = table_file.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{table_file} has no header")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table_file}: {row}")
        name, cell = fields[0], fields[1]
        total_mw = float(fields[5]) * 1e3
        if cell.startswith("fakeram"):
            key = f"SRAM {cell}"
            total_mw += added_mw.get(cell, 0.0)
        elif cell.startswith("abt_"):
            key = f"partition {cell}"
        else:
            key = None
            for label, pattern in ADDED:
                if pattern.match(name):
                    key = label
                    break
            if key is None:
                key = {"clock": "clock network", "sequential": "registers"}.get(group.get(name), "other logic")
        sums[key] = sums.get(key, 0.0) + total_mw
        counts[key] = counts.get(key, 0) + 1

    total = figures["power_mw"]
    partitions = figures["macro_power_mw"] - sum(v for k, v in sums.items() if k.startswith("SRAM"))
    print(f"{'group':28s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for key in sorted(sums):
        value = sums[key]
        if key.startswith("partition"):
            value = partitions
        print(f"{key:28s} {counts[key]:7d} {value:9.3f} {100 * value / total:6.1f}%")
    print(f"{'total':28s} {sum(counts.values()):7d} {total:9.3f}")
    print()
    print("sign-off figures: " + ", ".join(
        f"{key.replace('_power_mw', '')} {figures[key]:.3f} mW" for key in
        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw", "macro_power_mw")))


if __name__ == "__main__":
    main()
