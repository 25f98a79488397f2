#!/usr/bin/env python3
"""Write a speed grade's design description from the released one."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", required=True, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}")
    period_ns = args.period_ps / 1000
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    # Every run takes the grade's period, except a run that sets a period of
    # its own, such as the crossing test with a slow core clock.
    runs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = [
        run if "+period_ns=" in run else f"{run} +period_ns={period_ns:g}" for run in runs
    ]
    if not any(f"+period_ns={period_ns:g}" in run for run in design["bench"]["plusargs"]):
        sys.exit("grade_design: no run takes the grade's period")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
