#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's sources."""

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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [relocate(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.source) for path in bench["files"]]
    bench["data"] = [relocate(path, args.source) for path in bench["data"]]

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not Path(path).is_file()]
    if missing:
        sys.exit(f"relocate: no such file: {', '.join(missing)}")
    if not any(path.startswith(args.source) for path in design["files"]):
        sys.exit("relocate: no source of the copy is named")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
