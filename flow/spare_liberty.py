"""A Liberty file that holds only the named cells, for mapping a patch onto spare cells."""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text):
    """Each cell group of a library as (name, text)."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    yield match[1], match.start(), text[match.start():end + 1]
                    break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = None
    found = {}
    for path in args.lib:
        text = read(path)
        for number, (name, start, body) in enumerate(groups(text)):
            if header is None and number == 0:
                header = text[:start]
            if name in args.cells and name not in found:
                found[name] = body
    missing = [name for name in args.cells if name not in found]
    if missing:
        sys.exit(f"spare liberty: no cell {' '.join(missing)} in {' '.join(args.lib)}")
    with open(args.out, "w") as handle:
        handle.write(header)
        for name in args.cells:
            handle.write(found[name] + "\n")
        handle.write("}\n")
    print(f"spare liberty: {len(found)} cells in {args.out}")


if __name__ == "__main__":
    main()
