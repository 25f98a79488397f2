#!/usr/bin/env python3
"""What a metal fix changed in a routed DEF, against its base.

A metal-only fix adds, removes, moves and resizes no instance, fill
included, leaves the supply nets as they were, and changes the wires only of
the nets that its stage routed again. Anything else fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path):
    text = Path(path).read_text()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"metal compare: {path} has no {name} section")
        found[name] = [statement.strip() for statement in match[1].split(";") if statement.strip()]
    return found


def components(statements, path):
    placed = {}
    for statement in statements:
        line = " ".join(statement.split())
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"metal compare: {path}: cannot read component '{line[:80]}'")
        name, master, x, y, orient = match.groups()
        placed[name] = (master, int(x), int(y), orient)
    return placed


def nets(statements):
    """Each net's pins and its wiring, as text."""
    found = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        text = " ".join(words[2:])
        wiring = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
        pins = text.split("+", 1)[0]
        found[name] = (pins, wiring)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--rerouted", required=True, help="the nets that the fix's stage routed again")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)
    rerouted = {line.strip() for line in Path(args.rerouted).read_text().splitlines() if line.strip()}
    failures = []

    before = components(base["COMPONENTS"], args.base)
    after = components(eco["COMPONENTS"], args.eco)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    lines = ["Instances, fill included",
             f"  {len(before)} before, {len(after)} after: added {len(added)}, removed {len(removed)}, "
             f"moved {len(moved)}, resized {len(resized)}"]
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            lines.append(f"  {label} {name}")
        if names:
            failures.append(f"{len(names)} instances {label}")

    routes_before = nets(base["NETS"])
    routes_after = nets(eco["NETS"])
    new_nets = sorted(set(routes_after) - set(routes_before))
    gone_nets = sorted(set(routes_before) - set(routes_after))
    pins_changed = sorted(name for name in set(routes_before) & set(routes_after)
                          if routes_before[name][0] != routes_after[name][0])
    wires_changed = sorted(name for name in set(routes_before) & set(routes_after)
                           if routes_before[name][1] != routes_after[name][1])
    unlisted = sorted(name for name in set(wires_changed) | set(new_nets) if name not in rerouted)
    same = len(set(routes_before) & set(routes_after)) - len(wires_changed)
    lines.append("Nets")
    lines.append(f"  {len(routes_before)} before, {len(routes_after)} after: {len(new_nets)} new, {len(gone_nets)} gone")
    lines.append(f"  routed again by the fix: {len(rerouted)}; base nets with new pins {len(pins_changed)}, with new wires {len(wires_changed)}")
    lines.append(f"  base nets with the same wires: {same}")
    lines.append(f"  nets whose wires changed without being routed again: {len(unlisted)}")
    for name in unlisted[:40]:
        lines.append(f"    {name}")
    if unlisted:
        failures.append(f"{len(unlisted)} nets changed wires outside the fix")
    if gone_nets:
        failures.append(f"{len(gone_nets)} base nets are gone")
    if not rerouted:
        failures.append("the fix routed nothing again")

    lines.append("Supply nets")
    if base["SPECIALNETS"] == eco["SPECIALNETS"]:
        lines.append("  unchanged")
    else:
        lines.append("  CHANGED")
        failures.append("the supply nets changed")

    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:14]))
    if failures:
        sys.exit("metal compare: " + "; ".join(failures))


if __name__ == "__main__":
    main()
