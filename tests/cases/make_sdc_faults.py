#!/usr/bin/env python3
"""Write faulty copies of a written tile SDC and of a sign-off report, for the SDC views' self-test."""

import argparse
import json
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


def drop_figure(report, key):
    figures = report.get("figures", {})
    if key not in figures:
        sys.exit(f"make_sdc_faults: no figure {key}")
    del figures[key]
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=Path, help="written SDC of abt_tile, func mode")
    parser.add_argument("--report", required=True, type=Path, help="sign-off report.json of abt_tile")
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

    report = drop_figure(json.loads(args.report.read_text()), "hold_slack_func_FF_ns")
    (args.out / "no_figure" / "abt_tile").mkdir(parents=True, exist_ok=True)
    (args.out / "no_figure" / "abt_tile" / "report.json").write_text(json.dumps(report, indent=1))
    print(f"make_sdc_faults: {len(cases)} faulty SDCs and one report without a figure in {args.out}")


if __name__ == "__main__":
    main()
