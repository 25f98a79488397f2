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


def pin_span(text, instance, pin="SI"):
    """Span of the net on one pin of an instance."""
    match = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {instance} in the netlist")
    end = text.index(";", match.end())
    found = re.compile(r"\." + pin + r"\(\s*([^()\s]+)\s*\)").search(text, match.end(), end)
    if not found:
        sys.exit(f"{instance} has no {pin} connection")
    return found.span(1)


def scan_input(text, flop):
    return pin_span(text, flop, "SI")


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()\s]*)\s*\)")


def chain_order(text, first, last):
    """Flops of one chain from its first to its last, each with the instance
    that takes its scan output on: the next flop, or a buffer or inverter."""
    loads = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        cell, name = match[1], match[2].replace("\\", "")
        if cell in ("module", "input", "output", "wire"):
            continue
        pins[name] = (cell, dict(CONNECTION.findall(match[3])))
        for pin, net in pins[name][1].items():
            loads.setdefault(net, []).append((name, pin))
    def next_stage(net):
        """The scan input that a net reaches through buffers and inverters, and
        the first instance on the way."""
        ends = []
        stack = [(net, None)]
        seen = set()
        while stack:
            net, hop = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, ()):
                cell = pins[name][0]
                if pin == "SI" and cell.startswith("SDFH"):
                    ends.append((name, hop or (name, pin)))
                elif pin == "A" and cell.startswith(("BUF", "HB", "INV")) and "Y" in pins[name][1]:
                    stack.append((pins[name][1]["Y"], hop or (name, pin)))
        return ends

    order = []
    flop = first
    while flop != last:
        ends = next_stage(pins[flop][1]["QN"])
        if len(ends) != 1:
            break
        flop_next, hop = ends[0]
        order.append((flop, hop))
        flop = flop_next
    order.append((flop, None))
    return order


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

    # A functional flop in the middle of chain 0 taken off it: the next
    # stage takes the flop's scan input and the flop's own is tied low. The
    # report counts one flop less, so every chain shifts as reported.
    order = chain_order(netlist, chains[0][1], chains[0][2])
    if len(order) != chains[0][0]:
        sys.exit(f"chain 0 traced to {len(order)} flops, the report gives {chains[0][0]}")
    dropped, (successor, pin) = order[len(order) // 2]
    start, end = pin_span(netlist, dropped, "SI")
    source = netlist[start:end]
    tied = netlist[:start] + "1'b0" + netlist[end:]
    start, end = pin_span(tied, successor, pin)
    tied = tied[:start] + source + tied[end:]
    (out / "off_chain").mkdir(exist_ok=True)
    (out / "off_chain" / "finish.v").write_text(tied)
    report = args.chains.read_text().splitlines()
    for number, line in enumerate(report):
        match = CHAIN_LINE.fullmatch(line.strip())
        if match and int(match[1]) == 0:
            report[number] = line.replace(f": {match[3]} flops,", f": {int(match[3]) - 1} flops,")
    (out / "off_chain" / "scan_chains.txt").write_text("\n".join(report) + "\n")

    # A flop in the middle of chain 1 named as a spare
    order = chain_order(netlist, chains[1][1], chains[1][2])
    renamed = order[len(order) // 2][0]
    spare = "spare_chained_flop0"
    escaped = "\\" + renamed + " " if not re.fullmatch(r"\w+", renamed) else renamed
    if netlist.count(escaped) != 1:
        sys.exit(f"{renamed} is named {netlist.count(escaped)} times in the netlist")
    (out / "spare_on_chain").mkdir(exist_ok=True)
    (out / "spare_on_chain" / "finish.v").write_text(netlist.replace(escaped, spare + " "))

    total = sum(chain[0] for chain in chains.values())
    expected = {
        "swapped_si": {"failing": {
            "0": {"reasons": ["x at cycle", "no match"]},
            "1": {"reasons": ["carries scan_in[0]", "length"], "seen": 1},
        }},
        "short_report": {"failing": {
            "2": {"reasons": ["length"], "expected": chains[2][0] - 1, "seen": chains[2][0]},
        }},
        "off_chain": {"failing": {}, "problems": [
            f"holds {total} functional scan flops, its chain report {total - 1}",
            f"1 functional scan flops on no chain, {dropped}"]},
        "spare_on_chain": {"failing": {}, "problems": [
            f"holds {total - 1} functional scan flops, its chain report {total}",
            f"spare flop {spare} is on chain 1"]},
    }
    # Copies with spare islands added, whose spare flops are counted here
    # from the netlists themselves
    spare_flop = re.compile(r"^\s*SDFH\w+\s+\\?spare_", re.M)
    for case, netlists in (("spares", args.spares), ("spares_top", args.spares_top)):
        if netlists:
            flops = sum(len(spare_flop.findall(path.read_text())) for path in netlists)
            expected[case] = {"failing": {}, "status": 0, "spares_off": flops}
    (out / "expected.json").write_text(json.dumps(expected, indent=1) + "\n")
    print(f"faulty inputs in {out}: SI of {first} and {last} swapped, chain 2 reported short, "
          f"{dropped} off chain 0, {renamed} of chain 1 named {spare}")


def judge(args):
    expected = json.loads((args.out / "expected.json").read_text())
    faults = []
    for case, want_case in expected.items():
        failing = want_case["failing"]
        folder = args.out / case
        status = (folder / "status").read_text().strip() if (folder / "status").is_file() else "none"
        wanted_status = str(want_case.get("status", 1))
        if status != wanted_status:
            faults.append(f"{case}: the check exited {status}, expected {wanted_status}")
            continue
        results = json.loads((folder / "run" / "results.json").read_text())
        case_faults = []
        for problem in want_case.get("problems", []):
            if not any(problem in found for found in results["problems"]):
                case_faults.append(f"no problem '{problem}'")
        if "problems" in want_case:
            for found in results["problems"]:
                if not any(problem in found for problem in want_case["problems"]):
                    case_faults.append(f"another problem: {found}")
        if "spares_off" in want_case:
            off = sum(len(counts["spares_off"]) for counts in results["flops"].values())
            if off != want_case["spares_off"]:
                case_faults.append(f"{off} spare flops off the chains, expected {want_case['spares_off']}")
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
            if failing:
                print(f"{case}: chain{'s' if len(failing) > 1 else ''} {chains} fail{'' if len(failing) > 1 else 's'}"
                      " as intended, the others pass")
            elif want_case.get("problems"):
                print(f"{case}: every chain passes, and the check fails on {'; '.join(want_case['problems'])}")
            else:
                print(f"{case}: every chain passes, {want_case.get('spares_off', 0)} spare flops off the chains")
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
    parser.add_argument("--spares", type=Path, nargs="+", help="the tile's netlist with spares")
    parser.add_argument("--spares-top", type=Path, nargs="+", help="the top's and the tile's netlists with spares")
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
