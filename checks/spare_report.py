#!/usr/bin/env python3
"""Spare cell islands of the tile and the top, read from their final DEFs."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PASS, FAIL, UNUSABLE = 0, 1, 2

PREFIX = "spare_"

# Mix of one island, every master in RVT
ISLAND_MIX = {
    "SDFHx1_ASAP7_75t_R": 2,
    "NAND2x1_ASAP7_75t_R": 2,
    "NOR2x1_ASAP7_75t_R": 2,
    "INVx1_ASAP7_75t_R": 2,
    "AOI21x1_ASAP7_75t_R": 1,
    "OAI21x1_ASAP7_75t_R": 1,
    "XOR2x1_ASAP7_75t_R": 1,
    "AO22x1_ASAP7_75t_R": 1,
    "TIEHIx1_ASAP7_75t_R": 1,
    "TIELOx1_ASAP7_75t_R": 1,
}
FLOP = "SDFHx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
# A spare flop's data, scan input and scan enable sit at 0, so that it
# neither shifts nor loads anything but 0.
FLOP_LOW_PINS = ("D", "SI", "SE")

MAX_DISTANCE_UM = 60.0
# Detailed placement moves a cell a few rows at most, so a cell farther
# than this from its island's centre was placed apart from it.
ISLAND_RADIUS_UM = 10.0

# Cell classes that hold no logic
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_\w+")


class Unusable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def short(master):
    return master.split("_ASAP7")[0]


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise Unusable(f"{path}: no such LEF")
        master = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = pin = None
            elif words[0] == "CLASS" and pin is None and not master.kind:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                master.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin]["use"] = words[1]
    return masters


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}


def statements(lines):
    """Statements of one DEF section, each joined up to its ';'."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    if not path.is_file():
        raise Unusable(f"{path}: no such DEF")
    design = Design()
    section = None
    buffer = []
    net_lines = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design.name = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11])))
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = stripped.split(" ")[0]
                    buffer = []
                continue
            if stripped == f"END {section}":
                if section == "COMPONENTS":
                    read_components(design, buffer)
                elif section == "PINS":
                    read_pins(design, buffer)
                section = None
                continue
            if section == "NETS":
                net_lines.append(line)
            else:
                buffer.append(line)
    if design.units is None or design.die is None:
        raise Unusable(f"{path}: no units or die area")
    if not design.cells:
        raise Unusable(f"{path}: no components")
    read_nets(design, net_lines)
    return design


def read_components(design, lines):
    for statement in statements(lines):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = PLACEMENT.search(statement)
        design.cells[name] = {
            "master": master,
            "placed": placed is not None,
            "x": int(placed[2]) if placed else None,
            "y": int(placed[3]) if placed else None,
            "orient": placed[4] if placed else None,
        }


def read_pins(design, lines):
    for statement in statements(lines):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design.ports[words[1]] = direction[1] if direction else None


def read_nets(design, lines):
    # Only the head of a net is read: its connections and its use, which
    # come before its wiring.
    name = None
    head = []
    done = True
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            if name is not None:
                add_net(design, name, " ".join(head))
            words = stripped.split()
            name = words[1]
            head = [" ".join(words[2:])]
            done = "+ ROUTED" in stripped or stripped.endswith(";")
            continue
        if not done:
            head.append(stripped)
            done = stripped.startswith("+ ROUTED") or "+ ROUTED" in stripped or stripped.endswith(";")
    if name is not None:
        add_net(design, name, " ".join(head))


def add_net(design, name, head):
    cut = head.find("+")
    connections = CONNECTION.findall(head if cut < 0 else head[:cut])
    use = re.search(r"\+\s+USE\s+(\w+)", head)
    design.nets[name] = {"pins": connections, "use": use[1] if use else None}
    for instance, pin in connections:
        design.net_of[(instance, pin)] = name


# Geometry

def centre(design, masters, cell):
    master = masters[cell["master"]]
    width, height = master.width, master.height
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design.units
    return cell["x"] / scale + width / 2, cell["y"] / scale + height / 2


def core_box(design):
    """Bounding box of the rows, in um."""
    if not design.rows:
        raise Unusable("the DEF has no rows, so no core")
    scale = design.units
    low_x = min(row[0] for row in design.rows)
    low_y = min(row[1] for row in design.rows)
    high_x = max(row[0] + row[2] * row[4] for row in design.rows)
    # Every row is one site high, the pitch of their origins.
    heights = sorted({row[1] for row in design.rows})
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    high_y = heights[-1] + height
    return low_x / scale, low_y / scale, high_x / scale, high_y / scale


# Level

def island_of(name):
    rest = unescape(name)[len(PREFIX):]
    island, _, kind = rest.rpartition("_")
    return island or None


def driver(design, masters, net_name):
    """The (instance, pin) or ('PIN', port) that drives a net, None if none."""
    found = []
    for instance, pin in design.nets[net_name]["pins"]:
        if instance == "PIN":
            if design.ports.get(pin) in ("INPUT", "INOUT"):
                found.append((instance, pin))
            continue
        cell = design.cells.get(instance)
        master = masters.get(cell["master"]) if cell else None
        if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
            found.append((instance, pin))
    return found


def clock_root(design, masters, net_name):
    """Where a clock pin's net comes from: (port, gated by, problem)."""
    gates = []
    seen = set()
    while True:
        if net_name in seen:
            return None, gates, "a loop"
        seen.add(net_name)
        drivers = driver(design, masters, net_name)
        if len(drivers) != 1:
            return None, gates, f"{len(drivers)} drivers on {unescape(net_name)}"
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin, gates, None
        master = design.cells[instance]["master"]
        base = short(master)
        if base.startswith(("TIEHI", "TIELO")):
            return None, gates, f"tied by {unescape(instance)}"
        if base.startswith("ICG"):
            gates.append(unescape(instance))
            source = "CLK"
        elif base.startswith(("BUF", "HB", "INV")):
            source = "A"
        else:
            return None, gates, f"driven by {unescape(instance)} ({base})"
        net_name = design.net_of.get((instance, source))
        if net_name is None:
            return None, gates, f"{unescape(instance)} {source} is open"


def logic_cells(design, masters, spares):
    """Centres of the placed standard cells that hold logic, and the blocks by master."""
    logic = []
    blocks = Counter()
    for name, cell in design.cells.items():
        if name in spares or not cell["placed"]:
            continue
        master = masters.get(cell["master"])
        if master is None:
            blocks[cell["master"]] += 1
        elif not master.kind.startswith(NOT_LOGIC):
            logic.append((name, centre(design, masters, cell)))
    return logic, blocks


def nearest_islands(logic, centres):
    """Cells each island is nearest to, the farthest cell from its nearest
    island, the largest such distance in Manhattan terms, and the cells
    beyond the limit."""
    serves = Counter()
    worst = None
    worst_manhattan = 0.0
    over = 0
    points = list(centres.items())
    if not points:
        return serves, worst, worst_manhattan, over
    for name, (x, y) in logic:
        island, (ix, iy) = min(points, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        distance = math.hypot(ix - x, iy - y)
        serves[island] += 1
        worst_manhattan = max(worst_manhattan, min(abs(px - x) + abs(py - y) for _, (px, py) in points))
        over += distance > MAX_DISTANCE_UM
        if worst is None or distance > worst[0]:
            worst = (distance, name, (x, y), island)
    return serves, worst, worst_manhattan, over


def taken_spares(design, masters, spares, islands):
    """Spares whose pins have left their island's ties or open outputs, each
    with what changed. A tie cell counts when it drives any other pin than
    its own island's spares."""
    ties = {}
    for island, names in islands.items():
        for name in names:
            master = spares[name]["master"]
            if master in (TIE_HIGH, TIE_LOW):
                ties.setdefault(island, {})[master] = design.net_of.get((name, "H" if master == TIE_HIGH else "L"))
    used = {}
    for island, names in islands.items():
        own_ties = ties.get(island, {})
        low = own_ties.get(TIE_LOW)
        tie_nets = {net for net in own_ties.values() if net}
        for name in names:
            master = masters[spares[name]["master"]]
            changes = []
            for pin, info in master.pins.items():
                if info["use"] in ("POWER", "GROUND") or (pin == "CLK" and master.name == FLOP):
                    continue
                net = design.net_of.get((name, pin))
                others = [(i, p) for i, p in design.nets[net]["pins"] if (i, p) != (name, pin)] if net else []
                if master.name in (TIE_HIGH, TIE_LOW):
                    strays = [f"{unescape(i)} {p}" for i, p in others
                              if i == "PIN" or not unescape(i).startswith(PREFIX) or island_of(i) != island]
                    if strays:
                        changes.append(f"{pin} also drives {strays[0]}"
                                       + (f" and {len(strays) - 1} more" if len(strays) > 1 else ""))
                elif info["direction"] == "OUTPUT":
                    if others:
                        changes.append(f"{pin} drives {unescape(net)}")
                else:
                    wanted = {low} if master.name == FLOP and pin in FLOP_LOW_PINS else tie_nets
                    if net is None:
                        changes.append(f"{pin} is open")
                    elif net not in wanted:
                        changes.append(f"{pin} on {unescape(net)}")
            if changes:
                used[name] = changes
    return used


def examine(label, kind, path, masters, used_mode, lines, failures):
    """Tables and failures of one level; returns its summary line."""
    design = read_def(path)
    unknown = sorted({cell["master"] for cell in design.cells.values()
                      if cell["master"] not in masters and STANDARD_CELL.fullmatch(cell["master"])})
    if unknown:
        raise Unusable(f"{path}: no LEF for {', '.join(unknown[:5])}")

    spares = {name: cell for name, cell in design.cells.items() if unescape(name).startswith(PREFIX)}
    lines.append(f"{label} ({design.name}, {path})")
    lines.append("")
    if not spares:
        failures.append(f"{label}: no cell is named {PREFIX}*")
        return f"{label}: no spare cells"

    islands = defaultdict(list)
    for name, cell in spares.items():
        island = island_of(name)
        if island is None:
            failures.append(f"{label}: {unescape(name)} names no island ({PREFIX}ISLAND_KIND)")
            continue
        if not cell["placed"]:
            failures.append(f"{label}: {unescape(name)} is not placed")
            continue
        if cell["master"] not in masters:
            failures.append(f"{label}: {unescape(name)} is a {cell['master']}, not a standard cell")
            continue
        islands[island].append(name)
    order = sorted(islands, key=lambda name: [int(p) if p.isdigit() else p for p in re.split(r"(\d+)", name)])

    # Islands and their masters
    centres = {}
    spans = {}
    for island in order:
        points = [centre(design, masters, spares[name]) for name in islands[island]]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        centres[island] = (x, y)
        spans[island] = max(math.dist((x, y), p) for p in points)
        apart = [(math.dist((x, y), point), name) for name, point in zip(islands[island], points)
                 if math.dist((x, y), point) > ISLAND_RADIUS_UM]
        if apart:
            distance, name = max(apart)
            failures.append(f"{label}: island {island} has cells over {ISLAND_RADIUS_UM:g} um from its centre "
                            f"({x:.1f}, {y:.1f}): {len(apart)}, the farthest {unescape(name)} at {distance:.1f} um")
        mix = Counter(spares[name]["master"] for name in islands[island])
        if mix != Counter(ISLAND_MIX):
            departures = [f"{short(m)} {ISLAND_MIX[m] - mix[m]} short" for m in ISLAND_MIX if mix[m] < ISLAND_MIX[m]]
            departures += [f"{short(m)} {mix[m] - ISLAND_MIX.get(m, 0)} extra" for m in sorted(mix)
                           if mix[m] > ISLAND_MIX.get(m, 0)]
            failures.append(f"{label}: island {island} departs from the mix ({', '.join(departures)})")

    quadrants = {}
    if kind == "tile":
        low_x, low_y, high_x, high_y = core_box(design)
        middle = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        for island, (x, y) in centres.items():
            quadrants[island] = ("north" if y >= middle[1] else "south") + "-" + ("east" if x >= middle[0] else "west")
        held = Counter(quadrants.values())
        for quadrant in ("south-west", "south-east", "north-west", "north-east"):
            if held[quadrant] != 1:
                failures.append(f"{label}: {held[quadrant]} islands in the {quadrant} quadrant of the core "
                                f"({low_x:.2f} {low_y:.2f} {high_x:.2f} {high_y:.2f} um), one expected")

    logic, blocks = logic_cells(design, masters, spares)
    if not logic:
        failures.append(f"{label}: no logic cells found")
    serves, worst, worst_manhattan, over = nearest_islands(logic, centres)

    clocks = {}
    for island in order:
        for name in islands[island]:
            if spares[name]["master"] != FLOP:
                continue
            net_name = design.net_of.get((name, "CLK"))
            if net_name is None:
                clocks[name] = (None, [], "CLK is open")
            else:
                clocks[name] = clock_root(design, masters, net_name)
            port, gates, problem = clocks[name]
            if problem:
                failures.append(f"{label}: spare flop {unescape(name)} has no clock, its CLK {problem}")
            elif gates:
                failures.append(f"{label}: spare flop {unescape(name)} is clocked through the gate {gates[0]}")

    used = taken_spares(design, masters, spares, islands)
    if not used_mode:
        for name, changes in used.items():
            failures.append(f"{label}: spare {unescape(name)} ({short(spares[name]['master'])}) of island "
                            f"{island_of(name)}: {'; '.join(changes)}, not on its island's ties")

    # Tables
    columns = [short(m) for m in ISLAND_MIX]
    other_masters = sorted({spares[n]["master"] for i in order for n in islands[i]} - set(ISLAND_MIX))
    columns += [short(m) for m in other_masters]
    all_masters = list(ISLAND_MIX) + other_masters
    place_title = "quadrant" if kind == "tile" else "serves"
    lines.append(f"{'island':<10} {'x um':>8} {'y um':>8} {'span':>5} {place_title:>10}  "
                 + " ".join(f"{c:>8}" for c in columns) + f" {'cells':>6}  flop clocks")
    totals = Counter()
    for island in order:
        mix = Counter(spares[name]["master"] for name in islands[island])
        totals.update(mix)
        x, y = centres[island]
        where = quadrants[island] if kind == "tile" else str(serves[island])
        roots = []
        for name in islands[island]:
            if name in clocks:
                port, gates, problem = clocks[name]
                roots.append("none" if problem else port + (" gated" if gates else ""))
        lines.append(f"{island:<10} {x:8.2f} {y:8.2f} {spans[island]:5.1f} {where:>10}  "
                     + " ".join(f"{mix[m]:>8}" for m in all_masters) + f" {sum(mix.values()):>6}  "
                     + ", ".join(roots))
    lines.append(f"{'all':<10} {'':>8} {'':>8} {'':>5} {'':>10}  "
                 + " ".join(f"{totals[m]:>8}" for m in all_masters) + f" {sum(totals.values()):>6}")
    lines.append("")
    flops = len(clocks)
    clocked = sum(1 for port, gates, problem in clocks.values() if not problem)
    lines.append(f"{len(order)} islands, {sum(totals.values())} spare cells, {flops} spare flops "
                 f"of which {clocked} clocked from the tree "
                 f"({', '.join(f'{port} {count}' for port, count in sorted(Counter(c[0] for c in clocks.values() if c[0]).items()))})")
    if blocks:
        lines.append("blocks, not counted as logic: " + ", ".join(f"{m} {n}" for m, n in sorted(blocks.items())))
    if worst:
        distance, name, (x, y), island = worst
        lines.append(f"{len(logic)} logic cells; the farthest from its nearest island is {unescape(name)} at "
                     f"({x:.2f}, {y:.2f}), {distance:.1f} um from island {island} (Manhattan, the largest is "
                     f"{worst_manhattan:.1f} um)")
        if kind == "top":
            lines.append(f"logic cells over {MAX_DISTANCE_UM:g} um from every island: {over}")
            if over:
                failures.append(f"{label}: logic cells over {MAX_DISTANCE_UM:g} um from every island: {over}, "
                                f"the farthest {unescape(name)} at {distance:.1f} um from island {island}")

    if used_mode:
        lines.append("")
        lines.append(f"Spares taken by a fix: {len(used)}")
        if used:
            lines.append(f"{'island':<10} {'cell':<28} {'master':<10} pins")
            for name in sorted(used, key=lambda n: (order.index(island_of(n)), n)):
                lines.append(f"{island_of(name):<10} {unescape(name):<28} {short(spares[name]['master']):<10} "
                             f"{'; '.join(used[name])}")
            taken = Counter(spares[name]["master"] for name in used)
            lines.append("used by master: " + ", ".join(f"{short(m)} {n}" for m, n in sorted(taken.items())))
            by_island = Counter(island_of(name) for name in used)
            lines.append("used by island: " + ", ".join(f"{i} {by_island[i]}" for i in order if by_island[i]))
        left = Counter(spares[name]["master"] for island in order for name in islands[island] if name not in used)
        lines.append("left by master: " + ", ".join(f"{short(m)} {left[m]}" for m in all_masters))
    lines.append("")

    summary = f"{label}: {len(order)} islands, {sum(totals.values())} spare cells, {clocked} of {flops} flops clocked"
    if kind == "tile":
        summary += ", quadrants " + " ".join(f"{q} {Counter(quadrants.values())[q]}" for q in
                                             ("south-west", "south-east", "north-west", "north-east"))
    if worst:
        summary += f", farthest logic cell {worst[0]:.1f} um from an island"
    if used_mode:
        summary += f", {len(used)} taken by a fix"
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, help="the tile's final DEF")
    parser.add_argument("--top", type=Path, help="the top's final DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="the kit's standard cell LEFs")
    parser.add_argument("--used", action="store_true",
                        help="list the spares that a fix has taken instead of failing on them")
    parser.add_argument("--report", type=Path, help="where the report is written")
    args = parser.parse_args()
    if not args.tile and not args.top:
        parser.error("give --tile, --top or both")

    lines = []
    failures = []
    summaries = []
    try:
        masters = read_lefs(args.lef)
        if not any(master.kind.startswith("CORE") for master in masters.values()):
            raise Unusable("the LEFs hold no standard cells")
        for kind, path in (("tile", args.tile), ("top", args.top)):
            if path:
                summaries.append(examine(f"spares of the {kind}", kind, path, masters, args.used, lines, failures))
    except Unusable as error:
        failures.append(f"the report cannot run: {error}")
        status = UNUSABLE
    else:
        status = FAIL if failures else PASS

    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "PASS" if status == PASS else "FAIL"
    lines.append(f"spare report{' (used)' if args.used else ''}: {verdict}")
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    for summary in summaries:
        print(summary)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare report{' (used)' if args.used else ''}: {verdict}" + (f", see {args.report}" if args.report else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
