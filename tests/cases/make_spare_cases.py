#!/usr/bin/env python3
"""Copies of a level with islands of spare cells added, and faulty copies of them.

The DEF copy holds the added islands alone, and the netlist and parasitic
copies keep any spares of the base beside them."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPO / "checks"))
import spare_report  # noqa: E402

# Kind, master and input pins of every cell of an island, in placement order.
# Flops take D, SI and SE from the tie-low cell and CLK from a clock leaf.
ISLAND = [
    ("flop0", "SDFHx1", ["D", "SE", "SI"]),
    ("flop1", "SDFHx1", ["D", "SE", "SI"]),
    ("nand0", "NAND2x1", ["A", "B"]),
    ("nand1", "NAND2x1", ["A", "B"]),
    ("nor0", "NOR2x1", ["A", "B"]),
    ("nor1", "NOR2x1", ["A", "B"]),
    ("inv0", "INVx1", ["A"]),
    ("inv1", "INVx1", ["A"]),
    ("aoi0", "AOI21x1", ["A1", "A2", "B"]),
    ("oai0", "OAI21x1", ["A1", "A2", "B"]),
    ("xor0", "XOR2x1", ["A", "B"]),
    ("ao0", "AO22x1", ["A1", "A2", "B1", "B2"]),
    ("tiehi0", "TIEHIx1", []),
    ("tielo0", "TIELOx1", []),
]
OUTPUT = {"SDFHx1": "QN", "TIEHIx1": "H", "TIELOx1": "L"}
TIED_HIGH = ("nand", "aoi")
FLAVOUR = "_ASAP7_75t_R"

# Islands of the top on a square grid of this pitch, each kept where it is
# the nearest grid point of some logic cell, leave every logic cell within
# 0.71 of the pitch of one.
TOP_PITCH_UM = 64.0
# The clock leaves that no gate drives, as the clock tree names them
UNGATED_LEAF = re.compile(r"clknet_leaf_\d+_(clk|ring_clk)")


def place_island(design, masters, name, x_um, y_um):
    """Positions of the island's cells in two rows about a point, in DEF units."""
    scale = design.units
    levels = sorted({row[1] for row in design.rows})
    nearest = min(range(len(levels)), key=lambda i: abs(levels[i] - y_um * scale))
    nearest = min(nearest, len(levels) - 2)
    placed = []
    half = len(ISLAND) // 2
    for part, cells in enumerate((ISLAND[:half], ISLAND[half:])):
        width = sum(masters[master + FLAVOUR].width for _, master, _ in cells) * scale
        # A row can be cut into segments by blocks, so the segment nearest
        # the point takes the cells.
        segments = [row for row in design.rows if row[1] == levels[nearest + part]]
        row_x, row_y, count, _, step = min(segments, key=lambda row: max(row[0] - x_um * scale, 0,
                                                                             x_um * scale - row[0] - row[2] * row[4]))
        orient = design.row_orient.get(row_y, "N")
        x = int(round((x_um * scale - width / 2 - row_x) / step)) * step + row_x
        x = max(row_x, min(x, row_x + count * step - int(width) - step))
        for kind, master, _ in cells:
            placed.append((f"spare_{name}_{kind}", master + FLAVOUR, x, row_y, orient))
            x += int(round(masters[master + FLAVOUR].width * scale / step)) * step
    return placed


def island_points(design, masters, level, prefix):
    scale = design.units
    low_x, low_y, high_x, high_y = spare_report.core_box(design)
    if level == "tile":
        width, height = high_x - low_x, high_y - low_y
        return {f"{prefix}{n}": (low_x + width * fx, low_y + height * fy)
                for n, (fx, fy) in enumerate([(0.25, 0.25), (0.75, 0.25), (0.25, 0.75), (0.75, 0.75)])}
    grid = {}
    for i in range(int((high_x - low_x) // TOP_PITCH_UM) + 1):
        for j in range(int((high_y - low_y) // TOP_PITCH_UM) + 1):
            grid[(i, j)] = (low_x + TOP_PITCH_UM * (i + 0.5), low_y + TOP_PITCH_UM * (j + 0.5))
    kept = set()
    for name, cell in design.cells.items():
        master = masters.get(cell["master"])
        if (master is None or master.kind.startswith(spare_report.NOT_LOGIC) or not cell["placed"]
                or name.startswith("spare_")):
            continue
        x, y = cell["x"] / scale, cell["y"] / scale
        key = (min(max(int((x - low_x) // TOP_PITCH_UM), 0), max(i for i, _ in grid)),
               min(max(int((y - low_y) // TOP_PITCH_UM), 0), max(j for _, j in grid)))
        kept.add(key)
    return {f"{prefix}{n}": grid[key] for n, key in enumerate(sorted(kept))}


def clock_leaves(design, masters):
    """Ungated clock leaves with their driver's position in um."""
    leaves = {}
    for name, net in design.nets.items():
        if not UNGATED_LEAF.fullmatch(name):
            continue
        for instance, pin in net["pins"]:
            cell = design.cells.get(instance)
            master = masters.get(cell["master"]) if cell else None
            if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                leaves[name] = spare_report.centre(design, masters, cell)
    return leaves


def plan(def_path, lef_paths, level):
    masters = spare_report.read_lefs(lef_paths)
    design = spare_report.read_def(def_path)
    design.row_orient = {}
    for line in def_path.read_text().splitlines():
        if line.startswith("ROW "):
            words = line.split()
            design.row_orient[int(words[4])] = words[5]
    leaves = clock_leaves(design, masters)
    if not leaves:
        sys.exit(f"{def_path}: no ungated clock leaf")
    # Islands of the base keep their names in the netlist copies, so the
    # added ones take a prefix that none of them has.
    taken = {spare_report.island_of(name) for name in design.cells if name.startswith("spare_")}
    letter = "q" if level == "tile" else "i"
    prefix = next(letter + extra for extra in [""] + [chr(c) for c in range(ord("a"), ord("z") + 1)]
                  if not any(island and re.fullmatch(re.escape(letter + extra) + r"\d+", island) for island in taken))
    islands = {}
    for name, (x, y) in island_points(design, masters, level, prefix).items():
        cells = place_island(design, masters, name, x, y)
        leaf = min(leaves, key=lambda n: math.dist(leaves[n], (x, y)))
        islands[name] = {"point": [x, y], "cells": cells, "clock": leaf}
    return islands


# Writers

def connections(name, island):
    """Net of every spare pin: (cell, pin) -> net. A flop named in the
    island's unclocked list takes its clock from the tie-low cell."""
    nets = {}
    for kind, master, inputs in ISLAND:
        cell = f"spare_{name}_{kind}"
        if kind.startswith("flop"):
            nets[(cell, "CLK")] = f"spare_{name}_lo" if cell in island.get("unclocked", ()) else island["clock"]
        for pin in inputs:
            high = kind.startswith(TIED_HIGH)
            nets[(cell, pin)] = f"spare_{name}_{'hi' if high else 'lo'}"
    nets[(f"spare_{name}_tiehi0", "H")] = f"spare_{name}_hi"
    nets[(f"spare_{name}_tielo0", "L")] = f"spare_{name}_lo"
    return nets


def write_def(source, target, islands):
    text = without_cells(source.read_text(), lambda name: name.startswith("spare_"))
    components = [cell for island in islands.values() for cell in island["cells"]]
    lines = [f"    - {name} {master} + SOURCE USER + PLACED ( {x} {y} ) {orient} ;"
             for name, master, x, y, orient in components]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start()] + f"COMPONENTS {int(count[1]) + len(lines)} ;" + text[count.end():]
    end = text.index("\nEND COMPONENTS")
    text = text[:end] + "\n" + "\n".join(lines) + text[end:]

    clock_loads = {}
    tie_nets = {}
    for name, island in islands.items():
        for (cell, pin), net in connections(name, island).items():
            if net == island["clock"]:
                clock_loads.setdefault(net, []).append(f"( {cell} {pin} )")
            else:
                tie_nets.setdefault(net, []).append(f"( {cell} {pin} )")
    nets_at = text.index("\nNETS ")
    for net, loads in clock_loads.items():
        head = re.compile(r"^    - " + re.escape(net) + r" (.*?)\+ USE CLOCK", re.M | re.S)
        match = head.search(text, nets_at)
        if not match:
            sys.exit(f"{source}: no clock net {net}")
        text = text[:match.end(1)] + " ".join(loads) + " " + text[match.end(1):]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = text[:count.start()] + f"NETS {int(count[1]) + len(tie_nets)} ;" + text[count.end():]
    end = text.index("\nEND NETS")
    new = [f"    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in tie_nets.items()]
    text = text[:end] + "\n" + "\n".join(new) + text[end:]
    target.write_text(text)


def write_netlist(source, target, module, islands):
    text = source.read_text()
    start = re.search(r"^module " + re.escape(module) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{source}: no module {module}")
    end = text.index("\nendmodule", start.end())
    wires = []
    instances = []
    for name, island in islands.items():
        nets = connections(name, island)
        wires += [f" wire spare_{name}_hi;", f" wire spare_{name}_lo;"]
        for kind, master, inputs in ISLAND:
            cell = f"spare_{name}_{kind}"
            pins = [f".{pin}({net})" for (owner, pin), net in nets.items() if owner == cell]
            if master not in ("TIEHIx1", "TIELOx1"):
                pins.append(f".{OUTPUT.get(master, 'Y')}()")
            instances.append(f" {master}{FLAVOUR} {cell} ({', '.join(pins)});")
    first = text.index("\n wire ", start.end())
    text = text[:end] + "\n" + "\n".join(instances) + text[end:]
    text = text[:first] + "\n" + "\n".join(wires) + text[first:]
    target.write_text(text)


def write_spef(source, target, islands):
    text = source.read_text()
    names = {}
    for match in re.finditer(r"^\*(\d+) (\S+)$", text[:text.index("*PORTS") if "*PORTS" in text else None], re.M):
        names[match[2]] = match[1]
    additions = []
    for name, island in islands.items():
        nets = connections(name, island)
        clock = island["clock"]
        index = names.get(clock)
        if index is None:
            sys.exit(f"{source}: no net {clock}")
        block = re.compile(r"^\*D_NET \*" + index + r" [^\n]*\n(.*?)^\*END$", re.M | re.S)
        match = block.search(text)
        if not match:
            sys.exit(f"{source}: no parasitics of {clock}")
        body = match[1]
        driver = re.search(r"^\*I (\S+) O ", body, re.M)[1]
        caps = len(re.findall(r"^\d+ \S+ \S+$", body.split("*RES")[0], re.M))
        resistors = len(re.findall(r"^\d+ ", body.split("*RES")[1], re.M))
        flops = [cell for (cell, pin), net in nets.items() if net == clock]
        body = body.replace("*CAP\n", "".join(f"*I {cell}:CLK I *D SDFHx1{FLAVOUR}\n" for cell in flops) + "*CAP\n", 1)
        body = body.replace("*RES\n", "".join(f"{caps + n + 1} {cell}:CLK 0.0005\n" for n, cell in enumerate(flops))
                            + "*RES\n", 1)
        body += "".join(f"{resistors + n + 1} {driver} {cell}:CLK 20\n" for n, cell in enumerate(flops))
        text = text[:match.start(1)] + body + text[match.end(1):]

        for level in ("hi", "lo"):
            net = f"spare_{name}_{level}"
            tie = f"spare_{name}_tie{level}0:{'H' if level == 'hi' else 'L'}"
            tie_master = "TIEHIx1" if level == "hi" else "TIELOx1"
            loads = [(cell, pin) for (cell, pin), owner in nets.items() if owner == net and pin not in ("H", "L")]
            masters = {f"spare_{name}_{kind}": master for kind, master, _ in ISLAND}
            lines = [f"*D_NET {net} {0.0005 * (len(loads) + 1):.6f}", "*CONN", f"*I {tie} O *D {tie_master}{FLAVOUR}"]
            lines += [f"*I {cell}:{pin} I *D {masters[cell]}{FLAVOUR}" for cell, pin in loads]
            lines += ["*CAP", f"1 {tie} 0.0005"]
            lines += [f"{n + 2} {cell}:{pin} 0.0005" for n, (cell, pin) in enumerate(loads)]
            lines += ["*RES"] + [f"{n + 1} {tie} {cell}:{pin} 10" for n, (cell, pin) in enumerate(loads)]
            lines += ["*END", ""]
            additions.append("\n".join(lines))
    text = text.rstrip("\n") + "\n\n" + "\n".join(additions)
    target.write_text(text)


def add(args):
    args.out.mkdir(parents=True, exist_ok=True)
    islands = plan(args.def_file, args.lef, args.level)
    if args.unclock_one:
        first = next(iter(islands))
        islands[first]["unclocked"] = [f"spare_{first}_flop0"]
        (args.out / "unclocked.txt").write_text(f"spare_{first}_flop0\n")
    write_def(args.def_file, args.out / args.def_file.name, islands)
    if args.netlist:
        write_netlist(args.netlist, args.out / args.netlist.name, args.module, islands)
    if args.spef:
        write_spef(args.spef, args.out / args.spef.name, islands)
    (args.out / "islands.json").write_text(json.dumps(islands, indent=1) + "\n")
    flops = sum(1 for _, master, _ in ISLAND if master == "SDFHx1") * len(islands)
    print(f"{args.out}: {len(islands)} islands of {len(ISLAND)} cells added to {args.level}, {flops} spare flops")


# Faulty copies

def without_cells(text, doomed):
    """The DEF without the components that a test picks, their connections
    and the nets left with none."""
    tuple_ = re.compile(r"\( (\S+) (\S+) \) ?")
    out = []
    section = None
    statement = []
    removed = {"COMPONENTS": 0, "NETS": 0}
    for line in text.split("\n"):
        if section is None:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            out.append(line)
        elif line.startswith("END "):
            section = None
            out.append(line)
        elif section == "COMPONENTS":
            words = line.split()
            if len(words) > 1 and words[0] == "-" and doomed(words[1]):
                removed[section] += 1
            else:
                out.append(line)
        else:
            statement.append(tuple_.sub(lambda m: "" if doomed(m[1]) else m[0], line))
            if line.rstrip().endswith(";"):
                head = " ".join(part.strip() for part in statement).split(" + ")[0]
                if "(" in head:
                    out += statement
                else:
                    removed[section] += 1
                statement = []
    text = "\n".join(out)
    for section, count in removed.items():
        found = re.search(rf"^{section} (\d+) ;", text, re.M)
        text = text[:found.start()] + f"{section} {int(found[1]) - count} ;" + text[found.end():]
    return text


def move_pin(text, cell, pin, net):
    """Takes a pin off its net and puts it on another."""
    text, found = re.subn(r"\( " + re.escape(cell) + " " + pin + r" \) ?", "", text)
    return add_pin(text, cell, pin, net) if found == 1 else sys.exit(f"{cell} {pin} is on {found} nets")


def add_pin(text, cell, pin, net):
    nets_at = text.index("\nNETS ")
    head = re.compile(r"^    - " + re.escape(net) + " ", re.M)
    match = head.search(text, nets_at)
    if not match:
        sys.exit(f"no net {net}")
    return text[:match.end()] + f"( {cell} {pin} ) " + text[match.end():]


def move_cell(text, cell, dx):
    line = re.compile(r"^(    - " + re.escape(cell) + r" \S+ .*?\+ PLACED \( )(-?\d+)", re.M)
    return line.sub(lambda m: m[1] + str(int(m[2]) + dx), text, count=1)


def faults(args):
    out = args.out
    masters = spare_report.read_lefs(args.lef)
    tile_text = args.tile_def.read_text()
    top_text = args.top_def.read_text()
    tile = spare_report.read_def(args.tile_def)
    top = spare_report.read_def(args.top_def)
    top_islands = json.loads((args.top_def.parent / "islands.json").read_text())
    tile_islands = json.loads((args.tile_def.parent / "islands.json").read_text())

    # The top's island that leaves the farthest logic cell when it is gone
    logic = [spare_report.centre(top, masters, cell) for name, cell in top.cells.items()
             if cell["placed"] and not name.startswith("spare_") and cell["master"] in masters
             and not masters[cell["master"]].kind.startswith(spare_report.NOT_LOGIC)]
    centres = {}
    for name, island in top_islands.items():
        points = [spare_report.centre(top, masters, top.cells[cell[0]]) for cell in island["cells"]]
        centres[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def farthest_without(gone):
        rest = [c for n, c in centres.items() if n != gone]
        return max(min(math.dist(cell, c) for c in rest) for cell in logic)
    gone = max(centres, key=farthest_without)

    # A functional net and a functional load near an island of the top
    busiest = max(top_islands, key=lambda n: sum(1 for p in logic if math.dist(p, centres[n]) < 20))
    near = sorted((math.dist(spare_report.centre(top, masters, cell), centres[busiest]), name)
                  for name, cell in top.cells.items()
                  if not name.startswith("spare_") and masters.get(cell["master"])
                  and not masters[cell["master"]].kind.startswith(spare_report.NOT_LOGIC))
    functional_net = functional_load = None
    for _, name in near:
        for pin, info in masters[top.cells[name]["master"]].pins.items():
            net = top.net_of.get((name, pin))
            if net is None or top.nets[net]["use"] not in (None, "SIGNAL") or info["use"] != "SIGNAL":
                continue
            if info["direction"] == "OUTPUT" and functional_net is None:
                functional_net = net
            if info["direction"] == "INPUT" and functional_load is None:
                functional_load = net
        if functional_net and functional_load:
            break
    gated = next(n for n in tile.nets if n.startswith("clknet_leaf_") and not UNGATED_LEAF.fullmatch(n))

    prefix = f"spare_{busiest}"
    cases = {}

    def case(name, args_, status, reasons, text=None, file_name=None, wanted=()):
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        arguments = []
        for kind, value in args_:
            if value is None:
                value = folder / file_name
                value.write_text(text)
            arguments += [f"--{kind}", str(value)] if kind != "used" else ["--used"]
        (folder / "args").write_text(" ".join(arguments) + "\n")
        cases[name] = {"status": status, "reasons": reasons, "lines": list(wanted)}

    case("good", [("tile", args.tile_def), ("top", args.top_def)], 0, [])
    case("good_used", [("used", ""), ("top", args.top_def)], 0, [], wanted=["Spares taken by a fix: 0"])

    first, second, _, last = tile_islands
    removed = [cell[0] for cell in tile_islands[last]["cells"]]
    case("tile_island_removed", [("tile", None)], 1, ["0 islands in the north-east quadrant"],
         without_cells(tile_text, removed.__contains__), "finish.def")
    removed = [cell[0] for cell in top_islands[gone]["cells"]]
    case("top_island_removed", [("top", None)], 1, ["logic cells over 60 um from every island"],
         without_cells(top_text, removed.__contains__), "top_finish.def")
    case("spare_moved", [("top", None)], 1, [f"island {busiest} has cells over 10 um from its centre"],
         move_cell(top_text, f"{prefix}_xor0", 100000), "top_finish.def")
    case("mix_short", [("tile", None)], 1, [f"island {second} departs from the mix (NOR2x1 1 short)"],
         without_cells(tile_text, f"spare_{second}_nor1".__eq__), "finish.def")
    case("flop_tied", [("top", None)], 1, [f"spare flop {prefix}_flop0 has no clock, its CLK tied by {prefix}_tielo0"],
         move_pin(top_text, f"{prefix}_flop0", "CLK", f"{prefix}_lo"), "top_finish.def")
    case("flop_gated", [("tile", None)], 1, [f"spare flop spare_{first}_flop1 is clocked through the gate"],
         move_pin(tile_text, f"spare_{first}_flop1", "CLK", gated), "finish.def")

    # A fix's rewiring: the NAND takes a functional input and drives the
    # inverter, which drives a functional load.
    rewired = move_pin(top_text, f"{prefix}_nand0", "A", functional_net)
    rewired = rewired.replace("\nEND NETS", f"\n    - {prefix}_fix ( {prefix}_nand0 Y ) + USE SIGNAL ;\nEND NETS", 1)
    count = re.search(r"^NETS (\d+) ;", rewired, re.M)
    rewired = rewired[:count.start()] + f"NETS {int(count[1]) + 1} ;" + rewired[count.end():]
    rewired = move_pin(rewired, f"{prefix}_inv0", "A", f"{prefix}_fix")
    rewired = add_pin(rewired, f"{prefix}_inv0", "Y", functional_load)
    case("rewired", [("top", None)], 1,
         [f"spare {prefix}_nand0 (NAND2x1) of island {busiest}: A on {functional_net}; Y drives {prefix}_fix",
          f"spare {prefix}_inv0 (INVx1) of island {busiest}: A on {prefix}_fix; Y drives {functional_load}"],
         rewired, "top_finish.def")
    (out / "rewired_used").mkdir(parents=True, exist_ok=True)
    (out / "rewired_used" / "args").write_text(f"--used --top {out / 'rewired' / 'top_finish.def'}\n")
    cases["rewired_used"] = {"status": 0, "reasons": [], "lines": [
        "Spares taken by a fix: 2", "used by master: INVx1 1, NAND2x1 1", f"used by island: {busiest} 2"]}

    (out / "expected.json").write_text(json.dumps(cases, indent=1) + "\n")
    print(f"{len(cases)} cases in {out}: island {gone} of the top and {last} of the tile removed, "
          f"island {busiest} rewired ({functional_net}, {functional_load})")


def judge(args):
    expected = json.loads((args.out / "expected.json").read_text())
    faults_found = []
    for name, want in expected.items():
        folder = args.out / name
        status = (folder / "status").read_text().strip() if (folder / "status").is_file() else "none"
        output = (folder / "output.txt").read_text() if (folder / "output.txt").is_file() else ""
        report = (folder / "spare_report.txt").read_text() if (folder / "spare_report.txt").is_file() else ""
        failures = [line[5:] for line in output.splitlines() if line.startswith("FAIL ")]
        problems = []
        if status != str(want["status"]):
            problems.append(f"exited {status}, expected {want['status']}")
        for reason in want["reasons"]:
            if not any(reason in failure for failure in failures):
                problems.append(f"no failure '{reason}'")
        for failure in failures:
            if not any(reason in failure for reason in want["reasons"]):
                problems.append(f"failed for another reason: {failure}")
        for line in want["lines"]:
            if line not in report.splitlines():
                problems.append(f"no line '{line}' in the report")
        if problems:
            faults_found += [f"{name}: {problem}" for problem in problems]
        else:
            verdict = "passes" if want["status"] == 0 else "fails for " + "; ".join(want["reasons"])
            print(f"{name}: {verdict}")
    for fault in faults_found:
        print(f"FAIL {fault}")
    print(f"spare report self-test: {'FAIL' if faults_found else 'PASS'}, {len(expected)} cases")
    return 1 if faults_found else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="action", required=True)
    adding = sub.add_parser("add", help="a copy with spare islands")
    adding.add_argument("--level", choices=["tile", "top"], required=True)
    adding.add_argument("--def", dest="def_file", type=Path, required=True)
    adding.add_argument("--lef", type=Path, nargs="+", required=True)
    adding.add_argument("--netlist", type=Path)
    adding.add_argument("--module", help="the netlist's module that gets the spares")
    adding.add_argument("--spef", type=Path)
    adding.add_argument("--unclock-one", action="store_true",
                        help="clock the first island's first flop from its tie-low cell")
    adding.add_argument("--out", type=Path, required=True)
    faulty = sub.add_parser("faults", help="faulty copies of the spare DEFs and the verdicts due on them")
    faulty.add_argument("--tile-def", type=Path, required=True)
    faulty.add_argument("--top-def", type=Path, required=True)
    faulty.add_argument("--lef", type=Path, nargs="+", required=True)
    faulty.add_argument("--out", type=Path, required=True)
    judging = sub.add_parser("judge", help="the report's verdicts against the expected ones")
    judging.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.action == "faults":
        faults(args)
    elif args.action == "judge":
        return judge(args)
    if args.action == "add":
        if args.netlist and not args.module:
            parser.error("--netlist needs --module")
        add(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
