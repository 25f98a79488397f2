#!/usr/bin/env python3
"""One path within the tile's placements, flat against the tile alone and its sign-off, or one path of the top into
an output, flat against the top's sign-off, part by part."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PARTS = (
    ("launch", "Launch clock at the start register"),
    ("capture", "Capture clock at the end register"),
    ("credit", "Reconvergence credit"),
    ("skew", "Capture less launch, with the credit"),
    ("uncertainty", "Uncertainty"),
    ("clock_to_output", "Clock to output"),
    ("cells", "Data path cells"),
    ("wires", "Data path wires"),
    ("data", "Data path, cells and wires"),
    ("setup", "Setup time"),
    ("slack", "Slack"),
)

# A path into an output of the top is due with the budget's reference in
# place of a capturing register.
PORT_PARTS = tuple(("reference", "Clock at the budget's reference") if key == "capture"
                   else ("budget", "Output budget") if key == "setup" else (key, label) for key, label in PARTS)

LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LABEL = re.compile(r"^\s*((?:-?[\d.]+\s+)*)(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \(propagated\)|data arrival time|clock uncertainty|"
                   r"clock reconvergence pessimism|library setup time|output external delay|data required time|"
                   r"slack \((?:MET|VIOLATED)\))\s*$")


class GapError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def parse_path(text, start, end, input_pins=True, budget=None):
    """Parts of one setup path report; start is the launching instance, end the capturing pin, or an output port
    whose budget (the output_budget record) is given."""
    rows = []
    for line in text.splitlines():
        found = LINE.match(line)
        if found:
            rows.append(("pin", float(found.group(1)), float(found.group(2)), found.group(4)))
            continue
        found = LABEL.match(line)
        if found:
            numbers = [float(number) for number in found.group(1).split()]
            delay = numbers[0] if len(numbers) == 2 else None
            time = numbers[-1] if numbers else None
            rows.append(("label", delay, time, found.group(2)))
    labels = [index for index, row in enumerate(rows) if row[0] == "label" and row[3].startswith("clock ")
              and row[3].endswith("edge)")]
    ends = {}
    for index, row in enumerate(rows):
        if row[0] == "label":
            ends.setdefault(row[3], index)
    if len(labels) != 2 or "data arrival time" not in ends or "data required time" not in ends:
        raise GapError(f"cannot read the path from {start} to {end}")

    parts = {}
    launch = rows[labels[0]:ends["data arrival time"]]
    launch_pins = [row for row in launch if row[0] == "pin"]
    first = next((index for index, row in enumerate(launch_pins) if instance_of(row[3]) == start), None)
    if first is None or first + 1 >= len(launch_pins):
        raise GapError(f"no clock pin of {start} in its path")
    parts["launch"] = launch_pins[first][2] - rows[labels[0]][2]
    parts["clock_to_output"] = launch_pins[first + 1][1]

    # A report with the input pins gives each wire a line before its cell's,
    # and one without them gives wire and cell together.
    data = launch_pins[first + 1:]
    if input_pins:
        parts["cells"] = parts["wires"] = 0.0
        for previous, row in zip(data, data[1:]):
            parts["cells" if instance_of(row[3]) == instance_of(previous[3]) else "wires"] += row[1]
    else:
        parts["cells"] = parts["wires"] = None
    arrival = rows[ends["data arrival time"]][2]
    parts["data"] = arrival - launch_pins[first + 1][2]

    capture = rows[labels[1]:ends["data required time"]]
    edge = rows[labels[1]][2]
    values = {row[3]: row[1] for row in capture if row[0] == "label"}
    parts["uncertainty"] = values.get("clock uncertainty", 0.0)
    parts["credit"] = values.get("clock reconvergence pessimism", 0.0)
    if budget is None:
        clock_pins = [row for row in capture if row[0] == "pin" and instance_of(row[3]) == instance_of(end)]
        if not clock_pins:
            raise GapError(f"no clock pin of {instance_of(end)} in its path")
        parts["capture"] = clock_pins[-1][2] - edge
        if "library setup time" not in values:
            raise GapError(f"no setup time in the path to {end}")
        parts["setup"] = values["library setup time"]
    else:
        # Counted from the reference pin, the report walks the clock down to
        # it; counted as the sign-off counts it, the budget is set less the
        # reference's late arrival.
        if "output external delay" not in values:
            raise GapError(f"no output budget in the path to {end}")
        clock_pins = [row for row in capture if row[0] == "pin" and instance_of(row[3]) == instance_of(budget["reference"])]
        if clock_pins:
            parts["capture"] = clock_pins[-1][2] - edge
        else:
            parts["capture"] = values["output external delay"] + budget["delay"]
        parts["setup"] = parts["budget"] = -budget["delay"]
        parts["reference"] = parts["capture"]
    slack = [row for row in rows if row[0] == "label" and row[3].startswith("slack")]
    parts["slack"] = slack[0][2] if slack else None
    parts["period"] = edge
    parts["skew"] = parts["capture"] - parts["launch"] + parts["credit"]
    return parts


def read_session(path):
    """Header records and the report of each prefix, from a session's output."""
    records = {"placement": []}
    reports = {}
    prefix = None
    body = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if prefix is not None:
            if fields[0] == "end_path":
                reports[prefix] = "\n".join(body)
                prefix = None
            else:
                body.append(line)
            continue
        if fields[0] == "path":
            prefix = "\t".join(fields[1:])
            body = []
        elif fields[0] == "placement":
            records["placement"].append(fields[1])
        else:
            records.setdefault(fields[0], []).append(fields[1:])
    if prefix is not None:
        raise GapError(f"{path}: the report of {prefix or 'the tile'} is cut off")
    return records, reports


def run_session(args, name, flat, spef, options, top_spef=None, reference=""):
    """Times the path in one session and returns its header records and reports."""
    out = args.out / f"{name}.txt"
    env = dict(os.environ)
    env.update({
        "SIGNOFF_MODE": "func", "CORNER": args.corner, "TILE_MASTER": args.tile_master,
        "TILE_NETLIST": str(args.tile_build / "finish.v"), "TILE_SPEF": str(spef),
        "TOP_NETLIST": str(args.top_build / "top_finish.v") if flat else "",
        "TOP_SPEF": str(top_spef or args.top_build / "top_finish.spef") if flat else "",
        "PATH_REFERENCE": reference,
        "SDC_FILES": args.top_sdc if flat else args.tile_sdc,
        "MACRO_LIBS": env.get("MACRO_LIBS", "") if flat else "",
        "PLACEMENTS": " ".join(args.placements) if flat else "",
        "PATH_FROM": args.start, "PATH_TO": args.end, "TIMING_OPTIONS": options, "REPORT": str(out),
    })
    command = shlex.split(args.pnr) + [str(args.out / f"{name}.log"), "flow/path_parts.tcl"]
    result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not out.is_file():
        raise GapError(f"the {name} session failed, see {args.out / (name + '.log')}")
    return read_session(out)


def signoff_parts(args, scale_to):
    """The path in the sign-off's report of record, or its slack alone."""
    folder = args.signoff / "timing" / "func" / args.corner
    start, end = args.start, args.end
    report = folder / "setup.rpt"
    if report.is_file():
        for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
            starts = re.search(r"^Startpoint: (\S+)", block, re.M)
            ends = re.search(r"^Endpoint: (\S+)", block, re.M)
            if starts and ends and starts.group(1) == start and ends.group(1) == instance_of(end) \
                    and re.search(rf"\s{re.escape(end)} \(", block):
                parts = parse_path(block, start, end, input_pins=False)
                scale = scale_to / parts["period"]
                return {key: (value * scale if value is not None else None) for key, value in parts.items()}, \
                    "its report (setup.rpt)"
    table = folder / "sta.tsv"
    if table.is_file():
        scale = None
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            # The first clock is the core's, whose period the flat report gives.
            if scale is None and fields[:2] == ["sdc", "create_clock"] and "-period" in fields:
                scale = scale_to / float(fields[fields.index("-period") + 1])
            if scale and fields[:2] == ["slack", "max"] and fields[2] in ("setup", "output setup") and fields[5] == end \
                    and instance_of(fields[6]) == start:
                return {"slack": float(fields[4]) * scale}, "slack alone (sta.tsv)"
    raise GapError(f"the path from {start} to {end} is in neither {report} nor {table}")


def pick_path(args):
    """The worst setup path within one placement from a flat timing report."""
    worst = None
    for line in args.flat_report.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "placement_own" and fields[2] == "setup":
            if worst is None or float(fields[3]) < float(worst[3]):
                worst = fields
    if worst is None:
        raise GapError(f"{args.flat_report}: no setup path within a placement")
    placement = worst[1]
    start = instance_of(worst[4])[len(placement) + 1:]
    end = worst[5][len(placement) + 1:]
    return placement, start, end


def table(title, rows, columns):
    """Lines of a table of parts, one column a session."""
    lines = [title, ""]
    width = max(len(label) for _, label in rows)
    lines.append(" " * width + "".join(f"{index + 1:>10}" for index in range(len(columns))))
    for key, label in rows:
        cells = []
        for _, parts in columns:
            value = parts.get(key)
            cells.append(f"{value:10.2f}" if value is not None else f"{'-':>10}")
        lines.append(f"{label:<{width}}" + "".join(cells))
    lines.append("")
    for index, (name, _) in enumerate(columns):
        lines.append(f"{index + 1:>2}  {name}")
    return lines


def top_path(args):
    """A path of the top into an output, flat at the flat pick and at the sign-off's, on either extraction."""
    if args.signoff is None:
        raise GapError("give the top's sign-off run folder with --signoff")
    folder = args.signoff / "timing" / "func" / args.corner
    picks = {}
    table_file = folder / "sta.tsv"
    if not table_file.is_file():
        raise GapError(f"no {table_file}")
    for line in table_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) >= 3:
            picks[fields[1]] = fields[2]
    signoff_spef = args.signoff / "parasitics" / f"{args.corner}.spef"
    flow_spef = args.tile_build / "finish.spef"

    def timed(name, top_spef, reference):
        records, reports = run_session(args, name, True, flow_spef, args.timing_options, top_spef, reference)
        budgets = [dict(zip(("port", "clock", "side", "delay", "reference", "late", "early"), fields))
                   for fields in records.get("output_budget", []) if fields[2] == "max"]
        if len(budgets) != 1 or "\trouter" not in reports:
            raise GapError(f"the {name} session gave no budget of {args.end}, which must be an output of the top")
        budget = budgets[0]
        budget["delay"] = float(budget["delay"])
        return budget, {reading: parse_path(reports[key], args.start, args.end, budget=budget)
                        for reading, key in (("signoff", ""), ("router", "\trouter"))}

    columns = []
    budget, readings = timed("top_flat", None, "")
    clock = budget["clock"]
    if clock not in picks:
        raise GapError(f"{table_file}: no reference of {clock}")
    flat_pick = budget["reference"]
    columns.append(("flat, the router's count of the budget, at the flat pick", readings["router"]))
    columns.append(("flat, the sign-off's count, at the flat pick", readings["signoff"]))
    _, readings = timed("top_flat_signoff_pick", None, picks[clock])
    columns.append(("flat, the sign-off's count, at the sign-off's pick", readings["signoff"]))
    if signoff_spef.is_file():
        _, readings = timed("top_flat_signoff_spef", signoff_spef, picks[clock])
        columns.append(("flat on the sign-off's extraction of the top, the sign-off's count, at its pick",
                        readings["signoff"]))
    period = columns[0][1]["period"]
    parts, source = signoff_parts(args, period)
    columns.append((f"the top's sign-off, {source}", parts))

    lines = table(f"Setup path from {args.start} to {args.end}, func {args.corner}, period {period:.0f} ps; ps",
                  PORT_PARTS, columns)
    lines.append("")
    lines.append(f"The flat pick is {flat_pick}, the sign-off's {picks[clock]}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-build", type=Path, required=True)
    parser.add_argument("--tile-build", type=Path, required=True)
    parser.add_argument("--tiles", type=int, required=True, help="placements of the tile that the top must hold")
    parser.add_argument("--placements", nargs="+", help="placements to time flat; the worst one's first, by default")
    parser.add_argument("--tile-master", default="abt_tile")
    parser.add_argument("--path", nargs=2, metavar=("START", "END"),
                        help="launching register and capturing pin, named within the tile")
    parser.add_argument("--flat-report", type=Path, help="flat timing report whose worst path within a placement is taken")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--signoff", type=Path, help="the tile's sign-off run folder, or the top's with --in-top")
    parser.add_argument("--in-top", action="store_true",
                        help="the path is the top's, from a register to an output port, both named in the top")
    parser.add_argument("--timing-options", default="", help="the check's own timer settings")
    parser.add_argument("--pnr", required=True, help="the router's command, up to its log file")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.in_top:
        if not args.path:
            raise GapError("give the top's path with --path")
        args.start, args.end = args.path
        args.placements = []
        args.out.mkdir(parents=True, exist_ok=True)
        text = "\n".join(top_path(args)) + "\n"
        (args.out / "summary.txt").write_text(text)
        print(text, end="")
        return 0
    if args.path:
        args.start, args.end = args.path
        worst = None
    elif args.flat_report:
        worst, args.start, args.end = pick_path(args)
    else:
        raise GapError("give --path or --flat-report")
    if not args.placements:
        if not worst:
            raise GapError("name the placements to time with --placements, or give --flat-report")
        args.placements = [worst]
    args.out.mkdir(parents=True, exist_ok=True)

    # Session, label, flat, tile extraction, timer settings
    flow_spef = args.tile_build / "finish.spef"
    sessions = [("flat_defaults", "flat, the router's defaults", True, flow_spef, ""),
                ("flat_check", "flat, the check's settings", True, flow_spef, args.timing_options),
                ("alone_defaults", "tile alone, the router's defaults", False, flow_spef, ""),
                ("alone_check", "tile alone, the check's settings", False, flow_spef, args.timing_options)]
    signoff_spef = args.signoff / "parasitics" / f"{args.corner}.spef" if args.signoff else None
    if signoff_spef and signoff_spef.is_file():
        sessions.append(("alone_signoff_spef", "tile alone on the sign-off's extraction, the check's settings",
                         False, signoff_spef, args.timing_options))

    columns = []
    per_placement = {}
    for name, label, flat, spef, options in sessions:
        records, reports = run_session(args, name, flat, spef, options)
        if flat:
            found = records["placement"]
            if len(found) != args.tiles:
                raise GapError(f"{args.top_build}: {len(found)} placements of {args.tile_master}, expected {args.tiles}")
            missing = [placement for placement in args.placements if placement not in found]
            if missing:
                raise GapError(f"no placement {', '.join(missing)} in {args.top_build}")
            for placement in args.placements:
                parts = parse_path(reports[placement + "/"], f"{placement}/{args.start}", f"{placement}/{args.end}")
                per_placement.setdefault(placement, {})[label] = parts
            columns.append((f"{label}, {args.placements[0]}", per_placement[args.placements[0]][label]))
        else:
            columns.append((label, parse_path(reports[""], args.start, args.end)))
    period = columns[0][1]["period"]
    if args.signoff:
        parts, source = signoff_parts(args, period)
        columns.append((f"the tile's sign-off, {source}", parts))

    lines = table(f"Setup path from {args.start} to {args.end}, func {args.corner}, period {period:.0f} ps; ps",
                  PARTS, columns)
    lines.append("")
    lines.append("Slack in each placement timed")
    for placement in args.placements:
        lines.append(f"{placement:<12}" + "".join(f"  {parts['slack']:8.2f} ({label})"
                                                 for label, parts in per_placement[placement].items()))
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GapError, OSError) as error:
        print(f"flat gap: {error}")
        sys.exit(1)
