#!/usr/bin/env python3
"""What an ECO changed in a routed DEF: instances added, removed, moved and resized, nets routed again, wire length and vias."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "TAPER", "VIRTUAL", "MASK"}


def sections(path):
    """The COMPONENTS, NETS and SPECIALNETS sections as lists of statements."""
    text = Path(path).read_text()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"compare: {path} has no {name} section")
        found[name] = [statement.strip() for statement in match[1].split(";") if statement.strip()]
    return found


def components(statements, path):
    placed = {}
    for statement in statements:
        line = " ".join(statement.split())
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"compare: {path}: cannot read component '{line[:80]}'")
        name, master, x, y, orient = match.groups()
        placed[name] = (master, int(x), int(y), orient)
    return placed


def wiring(statement):
    """Net name, its routing as text, its wire length in DEF units and its via count."""
    words = statement.split()
    name = words[1]
    start = next((index for index, word in enumerate(words) if word == "ROUTED"), None)
    if start is None:
        return name, "", 0, 0
    end = next((index for index in range(start, len(words)) if words[index] == "+" and index + 1 < len(words)
                and words[index + 1] not in KEYWORDS), len(words))
    route = words[start:end]
    length = 0
    vias = 0
    previous = None
    index = 0
    while index < len(route):
        word = route[index]
        if word in ("ROUTED", "NEW"):
            previous = None
            index += 2
            continue
        if word == "RECT":
            index = route.index(")", index) + 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "(":
            close = route.index(")", index)
            values = route[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
            continue
        if word in KEYWORDS or word == "+":
            index += 1
            continue
        vias += 1
        index += 1
    return name, " ".join(route), length, vias


def nets(statements):
    routed = {}
    for statement in statements:
        name, route, length, vias = wiring(statement)
        routed[name] = (route, length, vias)
    return routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the release that the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--rerouted", nargs="+", required=True, help="lists of the nets that the ECO routed again")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)
    rerouted = set()
    for path in args.rerouted:
        rerouted.update(line.strip() for line in Path(path).read_text().splitlines() if line.strip())

    lines = []
    before = components(base["COMPONENTS"], args.base)
    after = components(eco["COMPONENTS"], args.eco)
    added = [name for name in after if name not in before and not FILL.match(after[name][0])]
    removed = [name for name in before if name not in after and not FILL.match(before[name][0])]
    moved = [name for name in after if name in before and not FILL.match(after[name][0])
             and after[name][1:] != before[name][1:]]
    resized = [name for name in after if name in before and after[name][0] != before[name][0]]
    fill_before = sum(1 for value in before.values() if FILL.match(value[0]))
    fill_after = sum(1 for value in after.values() if FILL.match(value[0]))

    lines.append("Instances")
    lines.append(f"  added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    lines.append(f"  fill {fill_before} before, {fill_after} after")
    for master, count in sorted(Counter(after[name][0] for name in added).items()):
        lines.append(f"  added {master:<26} {count:4d}")
    for name in removed:
        lines.append(f"  removed {name}")
    for name in moved:
        lines.append(f"  moved {name}: {before[name][1:]} to {after[name][1:]}")
    for name in resized:
        lines.append(f"  resized {name}: {before[name][0]} to {after[name][0]}")

    routes_before = nets(base["NETS"])
    routes_after = nets(eco["NETS"])
    new_nets = [name for name in routes_after if name not in routes_before]
    gone_nets = [name for name in routes_before if name not in routes_after]
    changed = [name for name in routes_after if name in routes_before and routes_after[name][0] != routes_before[name][0]]
    unlisted = sorted(name for name in changed + new_nets if name not in rerouted)
    same = sum(1 for name in routes_after if name in routes_before and routes_after[name][0] == routes_before[name][0])
    lines.append("Nets")
    lines.append(f"  {len(routes_before)} before, {len(routes_after)} after: {len(new_nets)} new, {len(gone_nets)} gone")
    lines.append(f"  routed again by the ECO: {len(rerouted)} listed, {len(changed)} release 1.1 nets with changed wires")
    lines.append(f"  release 1.1 nets with the same wires: {same}")
    lines.append(f"  nets whose wires changed without being listed: {len(unlisted)}")
    for name in unlisted:
        lines.append(f"    {name}")

    length_before = sum(value[1] for value in routes_before.values())
    length_after = sum(value[1] for value in routes_after.values())
    vias_before = sum(value[2] for value in routes_before.values())
    vias_after = sum(value[2] for value in routes_after.values())
    lines.append("Wires of signal nets")
    lines.append(f"  length {length_before / 1000:.1f} um before, {length_after / 1000:.1f} um after, "
                 f"{(length_after - length_before) / 1000:+.1f} um")
    lines.append(f"  vias {vias_before} before, {vias_after} after, {vias_after - vias_before:+d}")

    specials_same = base["SPECIALNETS"] == eco["SPECIALNETS"]
    lines.append("Supply nets")
    lines.append(f"  {'unchanged' if specials_same else 'CHANGED'}")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if removed or not specials_same:
        sys.exit("compare: the ECO removed release 1.1 instances or changed the supply nets")


if __name__ == "__main__":
    main()
