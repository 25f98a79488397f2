#!/usr/bin/env python3
"""Write faulty copies of a written tile SDC and of a sign-off run, for the SDC views' self-test."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
OUTPUT_MAX = re.compile(r"^(set_output_delay )(\d+(?:\.\d+)?)( .*-max .*)$", re.M)


def drop_reference(text):
    """Count every port budget from the clock edge instead of the register."""
    text, count = REFERENCE.subn("", text)
    if not count:
        sys.exit("make_sdc_faults: no reference pin to drop")
    return text


def widen_output_budget(text, step):
    """Give every output port a larger share of the period outside."""
    text, count = OUTPUT_MAX.subn(lambda m: f"{m.group(1)}{float(m.group(2)) + step:.4f}{m.group(3)}", text)
    if not count:
        sys.exit("make_sdc_faults: no output budget to change")
    return text


def drop_loaded_net(text):
    """Take out the first net that one cell drives into another, as if the extraction were of another layout."""
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    for index, section in enumerate(sections[1:], 1):
        connections = re.findall(r"(?m)^\*I \S+ ([IOB])\b", section)
        if "O" in connections and "I" in connections:
            index_name = section.split()[1]
            mapped = re.search(rf"(?m)^{re.escape(index_name)} (\S+)$", sections[0])
            return "".join(sections[:index] + sections[index + 1:]), mapped.group(1) if mapped else index_name
    sys.exit("make_sdc_faults: no net between two cells in the extraction")


def drop_figure(report, key):
    figures = report.get("figures", {})
    if key not in figures:
        sys.exit(f"make_sdc_faults: no figure {key}")
    del figures[key]
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=Path, help="written SDC of abt_tile, func mode")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder of abt_tile, whose name the copies keep")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.sdc.read_text()
    cases = {
        "no_reference": drop_reference(text),
        "output_budget": widen_output_budget(text, 100.0),
    }
    for case, faulty in cases.items():
        (args.out / case).mkdir(parents=True, exist_ok=True)
        (args.out / case / args.sdc.name).write_text(faulty)

    # The run without a figure keeps the run's own extraction, so that the
    # figure is all that it lacks.
    source = args.signoff / "report.json"
    report = drop_figure(json.loads(source.read_text()), "hold_slack_func_FF_ns")
    run = args.out / "no_figure" / args.signoff.name
    (run / "parasitics").mkdir(parents=True, exist_ok=True)
    (run / "report.json").write_text(json.dumps(report, indent=1))
    for corner in ("SS", "FF"):
        link = run / "parasitics" / f"{corner}.spef"
        link.unlink(missing_ok=True)
        target = (args.signoff / "parasitics" / f"{corner}.spef").resolve()
        link.symlink_to(os.path.relpath(target, link.parent.resolve()))

    # Another layout's extraction, one net short
    run = args.out / "other_layout" / "signoff" / args.signoff.name
    (run / "parasitics").mkdir(parents=True, exist_ok=True)
    (run / "report.json").write_text(source.read_text())
    (args.out / "other_layout" / args.sdc.name).write_text(text)
    for corner in ("SS", "FF"):
        extraction, net = drop_loaded_net((args.signoff / "parasitics" / f"{corner}.spef").read_text())
        (run / "parasitics" / f"{corner}.spef").write_text(extraction)
    print(f"make_sdc_faults: {len(cases)} faulty SDCs, a run without a figure and an extraction without net {net} "
          f"in {args.out}")


if __name__ == "__main__":
    main()
