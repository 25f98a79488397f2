#!/usr/bin/env python3
"""Judge of the written constraint views, read back against the sign-off run of record."""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Setup is read back at the slow corner and hold at the fast one.
CORNER_OF = {"setup": "SS", "hold": "FF"}

# Allowed gap between the read-back worst slack and sign-off's, in ps. The
# read-back times the routed netlist on the sign-off run's own extraction of
# each corner, so the wires are sign-off's and the gap comes from the
# constraints and how they are timed. Measured on release 1.1: within 1 ps
# at the tile and on the top's hold, and 6.6 ps under on the top's
# functional setup (a scan output of u_tile_14). A port budget in the view
# counts from its reference register, at the late arrival for launch and
# the early one for capture, and a port to port path loses that spread
# against sign-off. The top's worst shift setup path (rst_n to
# mask_wr_ready, through both 3000 ps budgets) reads back 55.4 ps under
# sign-off, with the reference register 55.5 ps apart early to late at SS.
TOLERANCE_PS = {
    ("func", "setup"): 10.0,
    ("func", "hold"): 3.0,
    ("shift", "setup"): 100.0,
    ("shift", "hold"): 3.0,
}

RECORDS = {
    "level": ("name",),
    "mode": ("name",),
    "corner": ("name",),
    "sdc": ("file",),
    "netlist": ("file",),
    "spef": ("file",),
    "spef_message": ("text",),
    "sdc_message": ("text",),
    "clock": ("name", "period", "propagated"),
    "unannotated": ("count",),
    "unannotated_driver": ("pin",),
    "derate": ("command",),
    "case": ("command",),
    "slack": ("check", "slack", "startpoint", "endpoint"),
    "end": ("seconds",),
}
NUMBERS = {"period", "propagated", "count", "slack", "seconds"}

HEADER = "# {level}, {mode} mode, written from the final database by flow/write_sdc.tcl"
UNITS = "set_units -time ps -capacitance fF"
# A command that leans on the flow: a sourced file, the environment, or an
# absolute path
NOT_STANDALONE = re.compile(r"(^|[\s\[;])source\s|\benv\(|\$::env|(^|[\s{\"])/[A-Za-z]")
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s")


class ReportError(Exception):
    pass


def read_report(path):
    """Records of one read-back report by kind, each a dict of its fields."""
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
                if name in NUMBERS:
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


def derate_terms(command):
    """(side, type, object) to value for one set_timing_derate line."""
    words = command.replace("[", " [ ").replace("]", " ] ").split()
    sides = [word for word in words if word in ("-early", "-late")]
    kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
    values = [word for word in words if re.fullmatch(r"[0-9]*\.?[0-9]+", word)]
    target = re.search(r"\[\s*get_lib_cells\s+\{([^}]*)\}\s*\]", command)
    if len(sides) != 1 or len(values) != 1 or ("[" in command and not target):
        raise ReportError(f"cannot read derate '{command}'")
    # A derate without a type stands for cell and net delays, as OpenSTA
    # reads it.
    terms = {}
    for kind in kinds or ["-cell_delay", "-net_delay"]:
        terms[(sides[0], kind, target.group(1).strip() if target else "*")] = round(float(values[0]), 6)
    return terms


def check_sdc(path, level, mode, failures):
    """The written file itself; returns its derates and case analysis."""
    label = f"{level} {mode}"
    if not path.is_file():
        failures.append(f"{label}: {path} missing")
        return None
    lines = path.read_text().splitlines()
    expected = HEADER.format(level=level, mode=mode)
    if not lines or lines[0] != expected:
        failures.append(f"{label}: {path} does not begin with '{expected}'")
    if UNITS not in lines:
        failures.append(f"{label}: {path} does not set '{UNITS}'")
    port_delays = 0
    unreferenced = 0
    derates = {}
    cases = set()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if NOT_STANDALONE.search(line):
            failures.append(f"{label}: {path} line {number} does not stand alone: {line[:120]}")
        if PORT_DELAY.match(line):
            port_delays += 1
            if "-reference_pin [get_pins {" not in line:
                unreferenced += 1
        if line.startswith("set_timing_derate"):
            derates.update(derate_terms(line))
        if line.startswith("set_case_analysis"):
            cases.add(" ".join(line.split()))
    if not port_delays:
        failures.append(f"{label}: {path} has no port delays")
    if unreferenced:
        failures.append(f"{label}: {unreferenced} of {port_delays} port delays have no reference pin")
    if not derates:
        failures.append(f"{label}: {path} has no derates")
    return derates, cases


def judge_report(records, level, mode, corner, written, extraction, failures):
    """One read-back session; returns its worst slack by check."""
    label = f"{level} {mode} {corner}"
    for kind, expected in (("level", level), ("mode", mode), ("corner", corner)):
        names = [record["name"] for record in records[kind]]
        if names != [expected]:
            failures.append(f"{label}: report says {kind} {names}")
    timed = [record["file"] for record in records["spef"]]
    if len(timed) != 1 or Path(timed[0]).resolve() != extraction.resolve():
        failures.append(f"{label}: timed on {' '.join(timed) or 'no extraction'}, not on the sign-off's extraction {extraction}")
    for record in records["spef_message"]:
        failures.append(f"{label}: reading the extraction: {record['text']}")
    counts = [record["count"] for record in records["unannotated"]]
    drivers = [record["pin"] for record in records["unannotated_driver"]]
    if len(counts) != 1:
        failures.append(f"{label}: {len(counts)} annotation counts")
    elif counts[0] or drivers:
        failures.append(f"{label}: loaded nets without parasitics: {counts[0]:g} (first driven by "
                        f"{', '.join(drivers[:3])}), so the netlist and the extraction are of different layouts")
    for record in records["sdc_message"]:
        if "not found" in record["text"] or record["text"].startswith("[ERROR"):
            failures.append(f"{label}: reading the constraints: {record['text']}")
    if not records["clock"]:
        failures.append(f"{label}: no clock")
    for record in records["clock"]:
        if record["propagated"] != 1:
            failures.append(f"{label}: clock {record['name']} is not propagated")
    if written is not None:
        derates, cases = written
        held = {}
        for record in records["derate"]:
            held.update(derate_terms(record["command"]))
        if held != derates:
            missing = sorted(set(derates.items()) - set(held.items()))
            extra = sorted(set(held.items()) - set(derates.items()))
            failures.append(f"{label}: derates read back as {extra or 'none'} where the file has {missing or 'none'}")
        held_cases = {" ".join(record["command"].split()) for record in records["case"]}
        if held_cases != cases:
            failures.append(f"{label}: case analysis read back as {sorted(held_cases)}, the file has {sorted(cases)}")
    worst = {}
    for check in CORNER_OF:
        found = [record for record in records["slack"] if record["check"] == check]
        if len(found) != 1:
            failures.append(f"{label}: no {check} slack" if not found else f"{label}: {len(found)} {check} records")
            continue
        worst[check] = found[0]
    return worst


def signoff_figures(path):
    """Figures of one sign-off report.json, and the inputs it names with their sums."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise ReportError(f"{path}: cannot read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise ReportError(f"{path}: no figures")
    if not isinstance(inputs, dict):
        raise ReportError(f"{path}: no inputs")
    return figures, inputs


def extracted_layout(run):
    """The DEF that a sign-off run extracts: its configuration's [files] def. A run may read other DEFs too,
    such as the start of an ECO's [frozen] table."""
    path = Path("signoff") / f"{run}.toml"
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: cannot read: {error}")
    layout = config.get("files", {}).get("def")
    if not isinstance(layout, str):
        raise ReportError(f"{path}: no [files] def")
    return layout


def check_netlist(records, inputs, extracted, label, failures):
    """The netlist read back must be the one that the finish stage wrote beside the DEF that sign-off extracted."""
    netlists = [record["file"] for record in records["netlist"]]
    if len(netlists) != 1:
        failures.append(f"{label}: report names netlists {netlists}")
        return
    layout = str(Path(netlists[0]).with_suffix(".def"))
    if extracted not in inputs:
        failures.append(f"{label}: sign-off's report does not name {extracted}, the DEF its configuration extracts")
    elif layout != extracted:
        failures.append(f"{label}: netlist {netlists[0]} goes with {layout}, and sign-off extracted {extracted}")


def check_inputs(inputs, level, failures):
    """The layouts, views and constraints that sign-off timed must be the ones read back."""
    timed = [name for name in inputs if name.endswith((".def", ".lib", ".sdc"))]
    if not timed:
        failures.append(f"{level}: sign-off report names no layout, view or constraints")
    for name in timed:
        path = Path(name)
        if not path.is_file():
            failures.append(f"{level}: {name}, which sign-off timed, is missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != inputs[name]:
            failures.append(f"{level}: {name} has changed since the sign-off run, so its figures do not apply")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", help="sign-off run of each level, by default its own name")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--reports", required=True, type=Path, help="folder of LEVEL_MODE_CORNER.txt")
    parser.add_argument("--sdc", required=True, type=Path, help="folder of LEVEL_MODE.sdc")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of LEVEL/report.json")
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    runs = args.runs or args.levels
    if len(runs) != len(args.levels):
        parser.error("--runs needs one sign-off run for each level")

    failures = []
    rows = []
    for level, run in zip(args.levels, runs):
        try:
            figures, inputs = signoff_figures(args.signoff / run / "report.json")
            check_inputs(inputs, level, failures)
            extracted = extracted_layout(run)
        except ReportError as error:
            failures.append(f"{level}: sign-off report {error}")
            figures = inputs = extracted = None
        for mode in args.modes:
            written = check_sdc(args.sdc / f"{level}_{mode}.sdc", level, mode, failures)
            for check, corner in CORNER_OF.items():
                label = f"{level} {mode}: {check} {corner}"
                try:
                    records = read_report(args.reports / f"{level}_{mode}_{corner}.txt")
                except ReportError as error:
                    failures.append(f"{label}: {error}")
                    continue
                extraction = args.signoff / run / "parasitics" / f"{corner}.spef"
                worst = judge_report(records, level, mode, corner, written, extraction, failures).get(check)
                if inputs is not None:
                    check_netlist(records, inputs, extracted, label, failures)
                if worst is None or figures is None:
                    continue
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if isinstance(value, dict):
                    value = value.get("value")
                if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    failures.append(f"{label}: sign-off report has no figure {key}")
                    continue
                reference = 1000.0 * value
                gap = worst["slack"] - reference
                tolerance = TOLERANCE_PS[(mode, check)]
                rows.append((level, mode, check, corner, worst["slack"], reference, gap, tolerance,
                             records["end"][0]["seconds"], worst))
                if abs(gap) > tolerance:
                    failures.append(f"{label}: read back {worst['slack']:.2f} ps, sign-off {reference:.2f} ps, "
                                    f"{gap:+.2f} ps apart, over {tolerance:g} ps "
                                    f"({worst['startpoint']} to {worst['endpoint']})")

    lines = ["Worst slack read back on the written constraints, against sign-off, ps"]
    lines.append("Sign-off runs: " + ", ".join(f"{run} for {level}" for level, run in zip(args.levels, runs)))
    lines.append(f"{'level':<9} {'mode':<6} {'check':<6} {'corner':<6} {'read back':>10} {'sign-off':>10} "
                 f"{'gap':>8} {'allowed':>8} {'run s':>6}  path")
    for level, mode, check, corner, slack, reference, gap, tolerance, seconds, worst in rows:
        lines.append(f"{level:<9} {mode:<6} {check:<6} {corner:<6} {slack:10.2f} {reference:10.2f} {gap:+8.2f} "
                     f"{tolerance:8g} {seconds:6.1f}  {worst['startpoint']} -> {worst['endpoint']}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("sdc views: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL sdc views check stopped: {error!r}")
        print("sdc views: FAIL")
        sys.exit(2)
