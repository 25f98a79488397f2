#!/usr/bin/env python3
"""Vt shares of the routed tile, the top's own cells and the whole block."""

import argparse
import re
import sys
from collections import Counter

MAX_SLVT_PCT = 25.0
MIN_RVT_PCT = 35.0

FLAVOURS = ("RVT", "LVT", "SLVT")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fill and decaps carry no logic, and the kit draws them in RVT only,
# so counting them would flatter the RVT share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class DefError(Exception):
    pass


class LeakageError(Exception):
    pass


CORNERS = ("SS", "TT", "FF")
STAGES = ("before", "after")
LEAKAGE_HEADER = re.compile(r"^(\S+) at (SS|TT|FF)$")
LEAKAGE_ROW = re.compile(r"^(.+?)\s+(\d+)\s+(\d+\.\d+)$")
LEAKAGE_TOTAL = re.compile(r"^(sum|power report)\s+(\d+\.\d+)$")
# The leakage report's class of kit cells that it cannot put in a flavour
UNKNOWN_CLASS = "other"


def read_leakage(folder, stage, corner):
    """Cell counts and leakage (uW) of each flavour in one leakage report."""
    path = f"{folder}/leakage_{stage}_{corner.lower()}.txt"
    counts = Counter()
    leakage = Counter()
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip()]
    if not lines:
        raise LeakageError(f"{path}: empty")
    header = LEAKAGE_HEADER.match(lines[0])
    if not header or header.group(2) != corner:
        raise LeakageError(f"{path}: first line is not '<database> at {corner}'")
    totals = {}
    for line in lines[1:]:
        if line.startswith("class "):
            continue
        total = LEAKAGE_TOTAL.match(line)
        if total:
            totals[total.group(1)] = float(total.group(2))
            continue
        row = LEAKAGE_ROW.match(line)
        if not row:
            raise LeakageError(f"{path}: cannot read line '{line}'")
        if row.group(1) in FLAVOURS:
            counts[row.group(1)] = int(row.group(2))
            leakage[row.group(1)] = float(row.group(3))
        elif row.group(1) == UNKNOWN_CLASS and int(row.group(2)):
            raise LeakageError(f"{path}: {row.group(2)} cells of no known flavour, whose leakage no share counts")
    if "sum" not in totals:
        raise LeakageError(f"{path}: no sum")
    if not counts["RVT"] and not counts["LVT"]:
        raise LeakageError(f"{path}: no RVT or LVT cells")
    return counts, leakage


def leakage_lines(tile_folder, top_folder, top_cells, placements_of_tile):
    """Leakage of the tile, the top's own cells and the block, before and after recovery."""
    width = max(18, len(top_cells))
    lines = ["", "Leakage of the logic cells before and after recovery, uW (SRAMs not counted)",
             f"Corner  {'Level':{width}s}   before     after   RVT before  RVT after  SLVT after"]
    for corner in CORNERS:
        figures = {}
        for level, folder in (("abt_tile", tile_folder), (top_cells, top_folder)):
            for stage in STAGES:
                figures[level, stage] = read_leakage(folder, stage, corner)
        for stage in STAGES:
            tile_counts, tile_leakage = figures["abt_tile", stage]
            top_counts, top_leakage = figures[top_cells, stage]
            figures["block", stage] = (
                Counter({f: top_counts[f] + placements_of_tile * tile_counts[f] for f in FLAVOURS}),
                Counter({f: top_leakage[f] + placements_of_tile * tile_leakage[f] for f in FLAVOURS}))
        for level in ("abt_tile", top_cells, "block"):
            row = f"{corner:6s}  {level:{width}s}"
            for stage in STAGES:
                row += f" {sum(figures[level, stage][1].values()):9.3f}"
            for stage in STAGES:
                row += f"  {shares(figures[level, stage][0])[1]['RVT']:9.1f}%"
            row += f"  {shares(figures[level, 'after'][0])[1]['SLVT']:9.1f}%"
            lines.append(row)
    lines.append(f"Block: the top's own cells and {placements_of_tile} placements of the tile. "
                 "Each corner was read in a session of its own.")
    return lines


def read_masters(path):
    """The design's name and the master name of every component in a DEF."""
    design = None
    masters = []
    declared = None
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                match = re.match(r"^DESIGN\s+(\S+)\s*;", line)
                if match and design is None:
                    design = match.group(1)
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            match = COMPONENT.match(line)
            if match:
                masters.append(match.group(2))
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if inside:
        raise DefError(f"{path}: COMPONENTS section not closed")
    if len(masters) != declared:
        raise DefError(f"{path}: {len(masters)} components read, {declared} declared")
    if design is None:
        raise DefError(f"{path}: no DESIGN")
    return design, masters


def classify(masters, macros):
    """Logic cells by flavour, instances of each macro, and anything unknown."""
    counts = Counter()
    placements = Counter()
    unknown = Counter()
    for master in masters:
        if master in macros:
            placements[master] += 1
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        match = CELL.match(master)
        if match:
            counts[SUFFIXES[match.group(1)]] += 1
        else:
            unknown[master] += 1
    return counts, placements, unknown


def shares(counts):
    total = sum(counts[flavour] for flavour in FLAVOURS)
    return total, {flavour: 100.0 * counts[flavour] / total if total else 0.0 for flavour in FLAVOURS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="routed DEF of abt_tile")
    parser.add_argument("--top", required=True, help="routed DEF of the top, which names its cell")
    parser.add_argument("--tile-master", default="abt_tile")
    parser.add_argument("--memory", action="append", default=[], help="SRAM master, not counted")
    parser.add_argument("--report", help="file for the Vt report")
    parser.add_argument("--tile-leakage", help="folder of the tile's leakage reports")
    parser.add_argument("--top-leakage", help="folder of the top's leakage reports")
    args = parser.parse_args()

    try:
        _, tile_masters = read_masters(args.tile)
        top_name, top_masters = read_masters(args.top)
    except (OSError, DefError) as error:
        print(f"vt_shares: FAIL: {error}")
        return 1

    macros = set(args.memory) | {args.tile_master}
    tile, _, tile_unknown = classify(tile_masters, set(args.memory))
    top, placements, top_unknown = classify(top_masters, macros)
    placements_of_tile = placements[args.tile_master]
    block = Counter({flavour: top[flavour] + placements_of_tile * tile[flavour] for flavour in FLAVOURS})

    failures = []
    for level, unknown in (("abt_tile", tile_unknown), (top_name, top_unknown)):
        for master, count in sorted(unknown.items()):
            failures.append(f"{level}: {count} instances of {master}, which is neither a kit cell nor a macro")
    if placements_of_tile == 0:
        failures.append(f"{top_name}: no placement of {args.tile_master}")

    top_cells = f"{top_name} own cells"
    width = max(18, len(top_cells))
    lines = [f"{'Level':{width}s}  Cells     RVT      LVT     SLVT"]
    for level, counts, judged in (("abt_tile", tile, True), (top_cells, top, False), ("block", block, True)):
        total, share = shares(counts)
        lines.append(f"{level:{width}s} {total:7d}  " + "  ".join(f"{share[flavour]:5.1f}%" for flavour in FLAVOURS))
        if total == 0:
            failures.append(f"{level}: no logic cells counted")
            continue
        if judged and share["SLVT"] > MAX_SLVT_PCT:
            failures.append(f"{level}: SLVT {share['SLVT']:.1f}% is above {MAX_SLVT_PCT:.0f}%")
        if judged and share["RVT"] < MIN_RVT_PCT:
            failures.append(f"{level}: RVT {share['RVT']:.1f}% is below {MIN_RVT_PCT:.0f}%")
    lines.append(f"Block: the top's own cells and {placements_of_tile} placements of {args.tile_master}; "
                 "taps, fill and decaps are not counted.")
    lines.append(f"Limits: SLVT at most {MAX_SLVT_PCT:.0f}% and RVT at least {MIN_RVT_PCT:.0f}%, per tile and for the block.")
    if bool(args.tile_leakage) != bool(args.top_leakage):
        failures.append("leakage: both --tile-leakage and --top-leakage are needed")
    elif args.tile_leakage:
        try:
            lines += leakage_lines(args.tile_leakage, args.top_leakage, top_cells, placements_of_tile)
        except (OSError, LeakageError) as error:
            failures.append(f"leakage: {error}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)

    for failure in failures:
        print(f"vt_shares: FAIL: {failure}")
    if failures:
        return 1
    print("vt_shares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
