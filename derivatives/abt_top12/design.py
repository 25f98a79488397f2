#!/usr/bin/env python3
"""Write the 12-tile derivative's design description from its patched copy."""

import argparse
import json
import sys
from pathlib import Path


def relocate(path, source):
    copied = Path(source) / path
    return str(copied) if copied.is_file() else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json in the patched copy")
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("--top", required=True, help="the derivative's top module")
    parser.add_argument("--bench-define", action="append", default=[], help="NAME=VALUE for the bench")
    parser.add_argument("--claimed", type=int, required=True, help="the goal's figure that the derivative claims")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["top"] = args.top
    design["goal"]["claimed"] = args.claimed
    design["files"] = [relocate(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.source) for path in bench["files"]]
    bench["data"] = [relocate(path, args.source) for path in bench["data"]]
    if args.bench_define:
        bench["defines"] = list(bench.get("defines") or []) + args.bench_define

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not Path(path).is_file()]
    if missing:
        sys.exit(f"design: no such file: {', '.join(missing)}")
    top_file = next((path for path in design["files"] if path.endswith("/abt_top.sv")), None)
    if top_file is None or not top_file.startswith(args.source):
        sys.exit("design: the copy's top source is not named")
    if f"module {args.top} " not in Path(top_file).read_text():
        sys.exit(f"design: {top_file} does not define module {args.top}")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
