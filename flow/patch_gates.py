"""The gates of a synthesized patch, as lines that the metal ECO stage reads.

Each line is 'input NET', 'output NET', 'assign NET SOURCE' (a net or 0 or 1)
or 'gate NAME MASTER PIN NET ...'. A gate of a master that has no spares
stops it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--masters", nargs="+", required=True, help="masters that the spares offer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        sys.exit(f"patch gates: {args.netlist} holds {len(modules)} modules, not one")
    body = modules[0]

    lines = []
    for kind in ("input", "output"):
        for declaration in re.findall(rf"^\s*{kind}\s+([^;]+);", body, re.M):
            if "[" in declaration:
                sys.exit(f"patch gates: vector port '{declaration.strip()}': give the patch one-bit ports")
            for name in declaration.split(","):
                lines.append(f"{kind} {name.strip()}")
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M):
        source = source.strip()
        constant = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}.get(source, source)
        lines.append(f"assign {target} {constant}")
    gates = 0
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in args.masters:
            sys.exit(f"patch gates: {name} is a {master}, which no spare offers")
        connections = re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins)
        words = " ".join(f"{pin} {net if net else '-'}" for pin, net in connections)
        lines.append(f"gate {name.lstrip(chr(92))} {master} {words}")
        gates += 1
    if gates == 0:
        sys.exit(f"patch gates: no gates in {args.netlist}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch gates: {gates} gates")


if __name__ == "__main__":
    main()
