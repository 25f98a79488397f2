#!/usr/bin/env python3
"""Faulty scan inputs for the scan shift check, and the verdicts it must reach on them."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain (\d+)(?: \((\w+)\))?: (\d+) flops, ([0-9.]+) um, from (\S+) to (\S+)")


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        match = CHAIN_LINE.fullmatch(line.strip())
        if match:
            chains[int(match[1])] = (int(match[3]), match[5].replace("\\", ""), match[6].replace("\\", ""))
    return chains


def scan_input(text, flop):
    """Span of the net on the SI pin of one flop instance."""
    match = re.search(r"\\?" + re.escape(flop) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {flop} in the netlist")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\(\s*([^()\s]+)\s*\)").search(text, match.end(), end)
    if not pin:
        sys.exit(f"{flop} has no SI connection")
    return pin.span(1)


def write(args):
    netlist = args.netlist.read_text()
    chains = read_chains(args.chains)
    if not {0, 1, 2} <= set(chains):
        sys.exit(f"{args.chains} lacks chains 0 to 2")
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # The first flop of chain 0 takes its scan input from the next to last
    # flop of chain 1, and the last flop of chain 1 from scan_in[0]. Then
    # scan_out[0] sits behind 598 more flops, past the end of the shift, and
    # scan_out[1] carries scan_in[0] one cycle late.
    first = chains[0][1]
    last = chains[1][2]
    spans = sorted([scan_input(netlist, first), scan_input(netlist, last)])
    (a_start, a_end), (b_start, b_end) = spans
    swapped = (netlist[:a_start] + netlist[b_start:b_end] + netlist[a_end:b_start]
               + netlist[a_start:a_end] + netlist[b_end:])
    (out / "swapped_si").mkdir(exist_ok=True)
    (out / "swapped_si" / "finish.v").write_text(swapped)

    # Chain 2 reported one flop short.
    report = args.chains.read_text().splitlines()
    for number, line in enumerate(report):
        match = CHAIN_LINE.fullmatch(line.strip())
        if match and int(match[1]) == 2:
            report[number] = line.replace(f": {match[3]} flops,", f": {int(match[3]) - 1} flops,")
    (out / "short_report").mkdir(exist_ok=True)
    (out / "short_report" / "scan_chains.txt").write_text("\n".join(report) + "\n")

    expected = {
        "swapped_si": {
            "0": {"reasons": ["x at cycle", "no match"]},
            "1": {"reasons": ["carries scan_in[0]", "length"], "seen": 1},
        },
        "short_report": {
            "2": {"reasons": ["length"], "expected": chains[2][0] - 1, "seen": chains[2][0]},
        },
    }
    (out / "expected.json").write_text(json.dumps(expected, indent=1) + "\n")
    print(f"faulty inputs in {out}: SI of {first} and {last} swapped, chain 2 reported short")


def judge(args):
    expected = json.loads((args.out / "expected.json").read_text())
    faults = []
    for case, failing in expected.items():
        folder = args.out / case
        status = (folder / "status").read_text().strip() if (folder / "status").is_file() else "none"
        if status != "1":
            faults.append(f"{case}: the check exited {status}, expected 1 for failing chains")
            continue
        results = json.loads((folder / "run" / "results.json").read_text())
        case_faults = []
        for chain in results["chains"]:
            want = failing.get(str(chain["chain"]))
            if want is None:
                if chain["verdict"] != "PASS":
                    case_faults.append(f"chain {chain['chain']} fails ({', '.join(chain['reasons'])})")
                continue
            if chain["verdict"] != "FAIL":
                case_faults.append(f"chain {chain['chain']} passes")
            for reason in want["reasons"]:
                if not any(r.startswith(reason) for r in chain["reasons"]):
                    case_faults.append(f"chain {chain['chain']} fails without '{reason}'")
            for key in ("expected", "seen"):
                if key in want and chain[key] != want[key]:
                    case_faults.append(f"chain {chain['chain']} {key} {chain[key]}, expected {want[key]}")
        if not case_faults:
            chains = ", ".join(sorted(failing))
            print(f"{case}: chain{'s' if len(failing) > 1 else ''} {chains} fail{'' if len(failing) > 1 else 's'}"
                  " as intended, the others pass")
        faults += [f"{case}: {fault}" for fault in case_faults]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan shift self-test: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "judge"])
    parser.add_argument("--netlist", type=Path, help="routed tile netlist")
    parser.add_argument("--chains", type=Path, help="its chain report")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.action == "write":
        if not (args.netlist and args.chains):
            parser.error("write needs --netlist and --chains")
        write(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
