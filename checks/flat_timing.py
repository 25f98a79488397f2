#!/usr/bin/env python3
"""Judge of the flat timing reports of the top, one for each mode and corner."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Port registers of one level may stand this far from their group's mean,
# the larger of a share of the period and a floor, as the sign-off allows.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0

# Paths that start and end in one placement see the same layout in each, and
# the clock path that they share down to the tile's pin is credited, so they
# may differ only by the clock's slew at that pin (0.02 ps at SS in run 29).
PLACEMENT_SPREAD_PS = 1.0

# The sign-off's derates: 5% on every cell and net, 10% on cells that have
# a typical view only.
DERATE_ALL = 0.05
DERATE_TYPICAL_ONLY = 0.10

# Field names of each record, after its kind
RECORDS = {
    "mode": ("name",),
    "corner": ("name",),
    "placement": ("name",),
    "sdc_message": ("file", "text"),
    "clock": ("name", "period", "propagated"),
    "annotation": ("item", "count"),
    "unannotated": ("pin",),
    "check": ("item", "count"),
    "spare_flop": ("pin", "clock"),
    "unconstrained": ("pin",),
    "derate": ("command",),
    "uncertainty": ("command",),
    "typical_only": ("cell", "count"),
    "slack": ("check", "wns", "tns", "failing", "endpoints", "startpoint", "endpoint"),
    "placement_edge": ("placement", "check", "bus", "direction", "slack", "startpoint", "endpoint"),
    "placement_slack": ("placement", "check", "slack", "startpoint", "endpoint"),
    "placement_own": ("placement", "check", "slack", "startpoint", "endpoint"),
    "port_register": ("group", "clock", "pin", "arrival"),
    "mean_arrival": ("clock", "scope", "arrival", "registers"),
    "output_reference": ("clock", "pin", "late", "early"),
    "output_path": ("check", "clock", "slack", "required", "budget", "arrival", "startpoint", "endpoint"),
    "reference": ("clock", "pin", "mean", "tolerance", "candidates", "earliest", "early", "latest", "late",
                  "output_setup", "output_setup_late", "output_hold", "output_hold_early"),
    "pick_slack": ("check", "slack", "startpoint", "endpoint"),
    "end": ("seconds",),
}
NUMBERS = {"period", "propagated", "count", "wns", "tns", "failing", "endpoints", "slack", "arrival", "registers", "seconds",
           "mean", "tolerance", "candidates", "early", "late", "required", "budget", "output_setup_late",
           "output_hold_early"}
CHECKS = ("setup", "hold")
# The buses that the hub broadcasts to every tile
BROADCAST = ("stat_l", "stat_d", "keep")
ANNOTATION_ITEMS = ("drivers_listed", "unannotated_reported", "unannotated_loaded", "unannotated_unloaded", "partial")


class ReportError(Exception):
    pass


def read_report(path):
    """Records of one report by kind, each a dict of its fields."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    records = defaultdict(list)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            names = RECORDS.get(fields[0])
            if names is None or len(fields) != len(names) + 1:
                raise ReportError(f"{path}: cannot read line {number}: {line.rstrip()}")
            record = {}
            for name, value in zip(names, fields[1:]):
                if name in NUMBERS and not (fields[0] == "port_register" and value == "none"):
                    try:
                        value = float(value)
                    except ValueError:
                        raise ReportError(f"{path}: cannot read line {number}: {line.rstrip()}")
                    if not math.isfinite(value):
                        raise ReportError(f"{path}: cannot read line {number}: {line.rstrip()}")
                record[name] = value
            records[fields[0]].append(record)
    if not records["end"]:
        raise ReportError(f"{path}: no end record, so the run stopped early")
    return records


def derate_limits(records):
    """Early and late cell and net derates, global and by library cell."""
    found = defaultdict(dict)
    for record in records["derate"]:
        words = record["command"].split()
        kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
        sides = [word for word in words if word in ("-early", "-late")]
        values = [word for word in words if re.fullmatch(r"[0-9.]+", word)]
        if len(sides) != 1 or len(values) != 1:
            raise ReportError(f"cannot read derate '{record['command']}'")
        objects = re.search(r"\[get_lib_cells \{([^}]*)\}\]", record["command"])
        if "[" in record["command"] and not objects:
            target = "other"
        else:
            target = objects.group(1) if objects else "*"
        for kind in kinds or ["-cell_delay", "-net_delay"]:
            for name in target.split() if target not in ("*", "other") else [target]:
                found[(kind, name)][sides[0]] = float(values[0])
    return found


def check_derates(records, label, failures):
    found = derate_limits(records)
    for kind in ("-cell_delay", "-net_delay"):
        limits = found.get((kind, "*"), {})
        if limits.get("-early", 1.0) > 1 - DERATE_ALL + 1e-6 or limits.get("-late", 1.0) < 1 + DERATE_ALL - 1e-6:
            failures.append(f"{label}: {kind} derate is {limits}, under {DERATE_ALL:.0%}")
    if not records["typical_only"]:
        failures.append(f"{label}: no cell with a typical view only was found, though the SRAMs have one")
    for record in records["typical_only"]:
        cell = record["cell"]
        limits = {}
        for (kind, name), sides in found.items():
            if kind == "-cell_delay" and name.split("/")[-1] == cell:
                limits = sides
        if limits.get("-early", 1.0) > 1 - DERATE_TYPICAL_ONLY + 1e-6 \
                or limits.get("-late", 1.0) < 1 + DERATE_TYPICAL_ONLY - 1e-6:
            failures.append(f"{label}: {cell} has a typical view only and a cell derate of {limits or 'none'}, "
                            f"under {DERATE_TYPICAL_ONLY:.0%}")


def judge_outputs(records, label, periods, failures):
    """Required times at the outputs, which must count from the reference as the sign-off's timer does."""
    uncertainty = {}
    for record in records["uncertainty"]:
        words = record["command"].split()
        for side in ("-setup", "-hold"):
            if side in words and len(words) == 4:
                uncertainty[(words[-1], side[1:])] = float(words[2])
    references = {record["clock"]: record for record in records["output_reference"]}
    if not references:
        failures.append(f"{label}: no output budget counted from its reference's arrival")
    for clock, reference in references.items():
        for check in CHECKS:
            found = [record for record in records["output_path"] if record["clock"] == clock and record["check"] == check]
            if not found:
                failures.append(f"{label}: no {check} path into the outputs of {clock}")
            for record in found:
                if clock not in periods or (clock, check) not in uncertainty:
                    failures.append(f"{label}: no period or {check} uncertainty of {clock} to count {record['endpoint']} from")
                    continue
                side = "late" if check == "setup" else "early"
                if abs(record["arrival"] - reference[side]) > 0.002:
                    failures.append(f"{label}: {check} at {record['endpoint']} counts from {record['arrival']:.2f} ps, "
                                    f"not from the {side} arrival {reference[side]:.2f} ps at {reference['pin']}")
                if check == "setup":
                    due = periods[clock] - uncertainty[(clock, check)] - record["budget"] + reference["late"]
                else:
                    due = uncertainty[(clock, check)] - record["budget"] + reference["early"]
                if abs(record["required"] - due) > 0.01:
                    failures.append(f"{label}: {check} at {record['endpoint']} is due at {record['required']:.2f} ps, "
                                    f"not at {due:.2f} ps as the sign-off counts its {record['budget']:g} ps budget from "
                                    f"the {side} arrival at {reference['pin']}")
    return [record for record in records["output_path"] if record["clock"] in references]


def judge_picks(records, label, summary, tolerance, failures):
    """Worst slack over the registers that could serve as the budgets' reference."""
    references = {record["clock"]: record for record in records["reference"]}
    if not references:
        failures.append(f"{label}: no reference of the port budgets")
    for clock, record in references.items():
        if abs(record["tolerance"] - tolerance) > 1e-6:
            failures.append(f"{label}: references of {clock} taken within {record['tolerance']:g} ps of the mean, "
                            f"not {tolerance:g} ps")
        if record["candidates"] < 1:
            failures.append(f"{label}: no register of {clock} within {tolerance:g} ps of the mean")
    picks = {}
    for check in CHECKS:
        found = [record for record in records["pick_slack"] if record["check"] == check]
        if len(found) != 1:
            failures.append(f"{label}: no {check} slack over the reference picks" if not found
                            else f"{label}: {len(found)} {check} records over the reference picks")
            continue
        record = found[0]
        picks[check] = record
        if check in summary and record["slack"] > summary[check]["wns"] + 0.01:
            failures.append(f"{label}: {check} slack over the reference picks {record['slack']:.2f} ps "
                            f"reads above the WNS {summary[check]['wns']:.2f} ps")
        if record["slack"] < 0:
            failures.append(f"{label}: {check} slack over the reference picks {record['slack']:.2f} ps "
                            f"({record['startpoint']} to {record['endpoint']})")
    return picks, references


def judge_within(records, label, placements, failures):
    """Worst path within each placement, which must read alike in all of them."""
    own = {}
    for check in CHECKS:
        found = {record["placement"]: record for record in records["placement_own"] if record["check"] == check}
        missing = [placement for placement in placements if placement not in found]
        if missing:
            failures.append(f"{label}: no {check} slack on paths within {', '.join(missing)}")
        if not found:
            continue
        for placement, record in found.items():
            own[(placement, check)] = record
        low = min(found.values(), key=lambda record: record["slack"])
        high = max(found.values(), key=lambda record: record["slack"])
        if high["slack"] - low["slack"] > PLACEMENT_SPREAD_PS + 1e-6:
            failures.append(f"{label}: {check} on paths within one placement reads {low['slack']:.2f} ps in "
                            f"{low['placement']} and {high['slack']:.2f} ps in {high['placement']}, more than "
                            f"{PLACEMENT_SPREAD_PS:g} ps apart ({low['startpoint']} to {low['endpoint']})")
    return own


def judge_run(records, mode, corner, placements_expected, tolerance, failures):
    """Figures of one run; failures are appended."""
    label = f"{mode} {corner}"
    for kind, expected in (("mode", mode), ("corner", corner)):
        names = [record["name"] for record in records[kind]]
        if names != [expected]:
            failures.append(f"{label}: report says {kind} {names}")

    placements = [record["name"] for record in records["placement"]]
    if len(placements) != len(placements_expected):
        failures.append(f"{label}: {len(placements)} tile placements, the DEF has {len(placements_expected)}")
    elif sorted(placements) != sorted(placements_expected):
        other = sorted(set(placements) - set(placements_expected), key=placement_order)
        failures.append(f"{label}: tile placements {', '.join(other)} are not in the DEF")

    periods = {record["name"]: record["period"] for record in records["clock"]}
    if not periods:
        failures.append(f"{label}: no clock")
    for record in records["clock"]:
        if record["propagated"] != 1:
            failures.append(f"{label}: clock {record['name']} is not propagated")
        for side in ("-setup", "-hold"):
            if not any(side in line["command"].split() and line["command"].split()[-1] == record["name"]
                       for line in records["uncertainty"]):
                failures.append(f"{label}: clock {record['name']} has no {side[1:]} uncertainty")

    for record in records["sdc_message"]:
        failures.append(f"{label}: constraints on the flat netlist: {record['text']}")

    annotation = {record["item"]: record["count"] for record in records["annotation"]}
    for item in ANNOTATION_ITEMS:
        if item not in annotation:
            failures.append(f"{label}: no annotation count {item}")
    if annotation.get("unannotated_loaded", 0) > 0 or annotation.get("partial", 0) > 0:
        pins = ", ".join(record["pin"] for record in records["unannotated"][:5])
        failures.append(f"{label}: {annotation.get('unannotated_loaded', 0):.0f} loaded drivers without parasitics "
                        f"and {annotation.get('partial', 0):.0f} in part ({pins})")
    if annotation.get("drivers_listed") != annotation.get("unannotated_reported"):
        failures.append(f"{label}: {annotation.get('drivers_listed')} unannotated drivers listed, "
                        f"{annotation.get('unannotated_reported')} counted")

    # Spare flops are counted apart, so the count of unclocked register pins
    # loses those of unclocked spares, and each of them fails by name.
    checks = {record["item"]: record["count"] for record in records["check"]}
    spares = records["spare_flop"]
    unclocked_spares = [record["pin"] for record in spares if record["clock"] == "none"]
    if "spare_flops" not in checks:
        failures.append(f"{label}: no count of spare flops")
    elif checks["spare_flops"] != len(spares):
        failures.append(f"{label}: {checks['spare_flops']:.0f} spare flops counted, {len(spares)} listed")
    if "unclocked" not in checks:
        failures.append(f"{label}: no count of unclocked register pins")
    elif checks["unclocked"] < len(unclocked_spares):
        failures.append(f"{label}: {checks['unclocked']:.0f} register clock pins have no clock, fewer than the "
                        f"{len(unclocked_spares)} spare flops without one")
    elif checks["unclocked"] > len(unclocked_spares):
        failures.append(f"{label}: {checks['unclocked'] - len(unclocked_spares):.0f} register clock pins have no clock")
    for pin in unclocked_spares:
        failures.append(f"{label}: spare flop {pin.rsplit('/', 1)[0]} has no clock")
    inside = [record["pin"] for record in records["unconstrained"] if record["pin"].split("/")[0] in placements]
    if inside:
        failures.append(f"{label}: {len(inside)} unconstrained endpoints inside tile placements ({inside[0]})")

    if not records["derate"]:
        failures.append(f"{label}: no derates")
    else:
        check_derates(records, label, failures)

    summary = {}
    for check in CHECKS:
        found = [record for record in records["slack"] if record["check"] == check]
        if len(found) != 1:
            failures.append(f"{label}: no {check} slack" if not found else f"{label}: {len(found)} {check} records")
            continue
        record = found[0]
        summary[check] = record
        if record["wns"] < 0:
            failures.append(f"{label}: {check} WNS {record['wns']:.2f} ps, TNS {record['tns']:.2f} ps, "
                            f"{record['failing']:.0f} endpoints ({record['startpoint']} to {record['endpoint']})")

    per_placement = {}
    for placement in placements:
        for check in CHECKS:
            found = [record for record in records["placement_slack"]
                     if record["placement"] == placement and record["check"] == check]
            if len(found) != 1:
                failures.append(f"{label}: no {check} slack for {placement}")
                continue
            edges = {record["bus"]: record for record in records["placement_edge"]
                     if record["placement"] == placement and record["check"] == check}
            if not edges:
                failures.append(f"{label}: no {check} paths across the edge of {placement}")
            per_placement[(placement, check)] = (found[0], edges)
            if found[0]["slack"] < 0:
                failures.append(f"{label}: {placement} {check} slack {found[0]['slack']:.2f} ps "
                                f"({found[0]['startpoint']} to {found[0]['endpoint']})")

    own = judge_within(records, label, placements, failures)

    skew = []
    if mode == "func":
        groups = defaultdict(list)
        for record in records["port_register"]:
            if record["clock"] == "none" or record["arrival"] == "none":
                failures.append(f"{label}: port register {record['pin']} of {record['group']} has no clock")
                continue
            groups[(record["group"], record["clock"])].append(record)
        for group in ["top"] + placements:
            if not any(key[0] == group for key in groups):
                failures.append(f"{label}: no port registers for {group}")
        for (group, clock), members in groups.items():
            if clock not in periods:
                failures.append(f"{label}: port registers of {group} on unknown clock {clock}")
                continue
            limit = max(PORT_SKEW_SHARE * periods[clock], PORT_SKEW_FLOOR_PS)
            arrivals = [member["arrival"] for member in members]
            mean = sum(arrivals) / len(arrivals)
            farthest = max(members, key=lambda member: abs(member["arrival"] - mean))
            apart = abs(farthest["arrival"] - mean)
            skew.append((group, clock, len(arrivals), mean, min(arrivals), max(arrivals), apart, limit))
            if apart > limit:
                over = sum(1 for value in arrivals if abs(value - mean) > limit)
                failures.append(f"{label}: {over} port registers of {group} ({clock}) stand over {limit:.1f} ps "
                                f"from their mean {mean:.1f} ps, the farthest {farthest['pin']} at "
                                f"{farthest['arrival']:.1f} ps")

    outputs = judge_outputs(records, label, periods, failures)
    means = {(record["clock"], record["scope"]): record["arrival"] for record in records["mean_arrival"]}
    picks = judge_picks(records, label, summary, tolerance, failures)
    seconds = records["end"][0]["seconds"]
    spare_clocks = Counter(record["clock"] for record in spares)
    return summary, per_placement, own, skew, means, seconds, picks, outputs, spare_clocks


def read_locations(path):
    """Lower-left corner of each tile placement and the notch corner's x, in um."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ReportError(f"{path}: no units or die area")
    scale = float(units.group(1))
    locations = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+abt_tile\b[^;]*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.MULTILINE):
        locations[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    # The notch holds the north-east 40% of the width.
    notch_x = 0.6 * (int(die.group(3)) - int(die.group(1))) / scale
    return locations, notch_x


def spare_line(clocks):
    """Spare flops by clock, for instance '190, 189 clocked (clk 185, ring_clk 4), 1 without a clock'."""
    total = sum(clocks.values())
    if not total:
        return "0"
    clocked = {clock: count for clock, count in sorted(clocks.items()) if clock != "none"}
    text = f"{total}, {sum(clocked.values())} clocked"
    if clocked:
        text += " (" + ", ".join(f"{clock} {count}" for clock, count in clocked.items()) + ")"
    if clocks.get("none"):
        text += f", {clocks['none']} without a clock"
    return text


def placement_order(name):
    suffix = name.rsplit("_", 1)[-1]
    return (0, int(suffix), name) if suffix.isdigit() else (1, 0, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True,
                        help="the top's routed DEF, whose tile placements the sessions must time")
    parser.add_argument("--reference-tolerance", type=float, required=True)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        locations, notch_x = read_locations(args.def_file)
        if not locations:
            failures.append(f"{args.def_file}: no tile placements")
    except ReportError as error:
        failures.append(str(error))
        locations, notch_x = {}, None

    results = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.reports / f"{mode}_{corner}.txt"
            try:
                records = read_report(path)
                results[(mode, corner)] = judge_run(records, mode, corner, list(locations),
                                                    args.reference_tolerance, failures)
            except ReportError as error:
                failures.append(f"{mode} {corner}: {error}")

    lines.append("Setup and hold, ps")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS':>9} {'TNS':>10} {'failing':>8} {'endpoints':>9}  worst path")
    for (mode, corner), (summary, _, _, _, _, seconds, _, _, _) in results.items():
        for check in CHECKS:
            if check in summary:
                record = summary[check]
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {record['wns']:9.2f} {record['tns']:10.2f} "
                             f"{record['failing']:8.0f} {record['endpoints']:9.0f}  "
                             f"{record['startpoint']} -> {record['endpoint']}")

    lines.append("")
    lines.append(f"Over the registers within {args.reference_tolerance:g} ps of the mean clock arrival, each taken as "
                 "the reference of the port budgets, ps")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'at pick':>9} {'worst':>9}  worst path")
    for (mode, corner), (summary, _, _, _, _, _, (picks, references), _, _) in results.items():
        for check in CHECKS:
            if check in picks and check in summary:
                record = picks[check]
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {summary[check]['wns']:9.2f} {record['slack']:9.2f}  "
                             f"{record['startpoint']} -> {record['endpoint']}")
        for clock, record in references.items():
            lines.append(f"{mode} {corner} {clock}: pick {record['pin']}, {record['candidates']:.0f} registers within "
                         f"the tolerance of the mean {record['mean']:.2f} ps, earliest {record['early']:.2f} ps "
                         f"({record['earliest']}), latest {record['late']:.2f} ps ({record['latest']}); outputs due "
                         f"from the earliest late {record['output_setup_late']:.2f} ps ({record['output_setup']}) "
                         f"and the latest early {record['output_hold_early']:.2f} ps ({record['output_hold']})")

    lines.append("")
    lines.append("Worst paths into the outputs at the pick, due from the reference's late arrival for setup and its "
                 "early one for hold, ps")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'clock':<9} {'slack':>9} {'due':>9} {'budget':>7} "
                 f"{'arrival':>8}  path")
    for (mode, corner), (_, _, _, _, _, _, _, outputs, _) in results.items():
        for record in outputs:
            lines.append(f"{mode:<6} {corner:<6} {record['check']:<6} {record['clock']:<9} {record['slack']:9.2f} "
                         f"{record['required']:9.2f} {record['budget']:7g} {record['arrival']:8.2f}  "
                         f"{record['startpoint']} -> {record['endpoint']}")

    for (mode, corner), (_, per_placement, own, _, _, _, _, _, _) in results.items():
        placements = sorted({key[0] for key in per_placement}, key=placement_order)
        for check in CHECKS:
            buses = []
            for placement in placements:
                for bus in per_placement.get((placement, check), (None, {}))[1]:
                    if bus not in buses:
                        buses.append(bus)
            lines.append("")
            lines.append(f"{mode} {corner}: worst {check} slack on paths that start or end inside each placement, "
                         "on those that start and end within it, and on those through each of its buses, ps")
            lines.append(f"{'placement':<10} {'x, y um':>14} {'':<6} {'inside':>8} {'within':>8} "
                         + " ".join(f"{bus:>10}" for bus in buses))
            for placement in placements:
                where = locations.get(placement)
                place = f"{where[0]:.1f}, {where[1]:.1f}" if where else "?"
                beyond = "beyond" if where and notch_x is not None and where[0] >= notch_x else ""
                record, edges = per_placement.get((placement, check), (None, {}))
                within = own.get((placement, check))
                cells = [f"{record['slack']:.2f}" if record else "-", f"{within['slack']:.2f}" if within else "-"]
                cells += [f"{edges[bus]['slack']:.2f}" if bus in edges else "-" for bus in buses]
                lines.append(f"{placement:<10} {place:>14} {beyond:<6} {cells[0]:>8} {cells[1]:>8} "
                             + " ".join(f"{cell:>10}" for cell in cells[2:]))
            found = [(record["slack"], placement, record) for (placement, name), (record, _) in per_placement.items()
                     if name == check]
            if found:
                slack, placement, record = min(found, key=lambda item: item[0])
                lines.append(f"worst: {slack:.2f} ps at {placement} ({record['startpoint']} -> {record['endpoint']})")
            for placement in placements:
                where = locations.get(placement)
                if not where or notch_x is None or where[0] < notch_x:
                    continue
                _, edges = per_placement.get((placement, check), (None, {}))
                for bus in BROADCAST:
                    if bus in edges:
                        edge = edges[bus]
                        lines.append(f"{placement} {bus}: {edge['slack']:.2f} ps "
                                     f"({edge['startpoint']} -> {edge['endpoint']})")
    if notch_x is not None:
        lines.append(f"beyond: the placement starts east of the notch corner (x {notch_x:.1f} um)")

    lines.append("")
    lines.append("Clock arrival at the port registers, func mode, ps")
    lines.append(f"{'corner':<6} {'group':<10} {'clock':<9} {'registers':>9} {'mean':>8} {'min':>8} {'max':>8} "
                 f"{'apart':>7} {'limit':>7}")
    for (mode, corner), (_, _, _, skew, means, _, _, _, _) in results.items():
        for group, clock, count, mean, low, high, apart, limit in skew:
            lines.append(f"{corner:<6} {group:<10} {clock:<9} {count:9d} {mean:8.1f} {low:8.1f} {high:8.1f} "
                         f"{apart:7.1f} {limit:7.1f}")
    for (mode, corner), (_, _, _, _, means, seconds, _, _, _) in results.items():
        for clock in sorted({key[0] for key in means}):
            own = means.get((clock, "own"))
            flat = means.get((clock, "flat"))
            if own is not None and flat is not None:
                lines.append(f"{mode} {corner} {clock}: mean arrival {own:.1f} ps at the top's own registers, "
                             f"{flat:.1f} ps at all registers")
        lines.append(f"{mode} {corner}: run took {seconds:.0f} s")

    lines.append("")
    counts = {key: result[8] for key, result in results.items()}
    if len({tuple(sorted(count.items())) for count in counts.values()}) == 1:
        lines.append("Spare flops, counted apart from the functional registers, in every mode and corner: "
                     + spare_line(next(iter(counts.values()))))
    else:
        for (mode, corner), count in counts.items():
            lines.append(f"{mode} {corner}: spare flops, counted apart from the functional registers: "
                         + spare_line(count))

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("flat timing: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL flat timing check stopped: {error!r}")
        print("flat timing: FAIL")
        sys.exit(2)
