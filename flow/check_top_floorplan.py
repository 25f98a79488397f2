#!/usr/bin/env python3
"""Hold a placed top, abt_top or abt_top12, to its floorplan targets."""

import argparse
import re
import sys
from fnmatch import fnmatch

ASPECT = 2.4
NOTCH_WIDTH, NOTCH_HEIGHT = 0.4, 0.5
STRIP = 8.0
MAX_CHANNEL = 12.0
MIN_LOGIC_CHANNEL = 8.0
CORNER_REACH = 5.0
SRAMS = {"fakeram_256x64": 8, "fakeram7_128x64": 1}
# A mirror about the x axis keeps an SRAM's pins on its west edge.
SRAM_ORIENTATIONS = {"N", "FS"}
ROUTING_LAYERS = [f"M{i}" for i in range(1, 10)]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"
SUPPLY_LAYERS = {"M8", "M9"}
# Blockages on pin layers may stand back from the notch edge this far.
EDGE_CLEARANCE = 0.2
SNAP = 0.5

# Ports by side; the first match counts
SIDES = [
    ("clk", "corner"), ("rst_n", "corner"),
    ("score_*", "south"), ("grad_*", "south"),
    ("mask_wr_*", "notch"),
    ("stat_wr_*", "west"), ("ring_*", "west"), ("scan_*", "west"), ("test_mode", "west"),
]


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    """Text and statements of each DEF section."""
    result = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        body = match.group(2)
        result[match.group(1)] = (body, [s.split() for s in re.split(r";\s*\n", body) if s.strip()])
    return result


SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+(\d+)?[^()\n]*?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)"
                     r"(?:\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\))?")


def segments(body, special, units):
    """Wire segments as (layer, special, lx, ly, ux, uy), widened by their width."""
    found = []
    for layer, width, x1, y1, x2, y2 in SEGMENT.findall(body):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in ("", "*") else int(x2)
        y2 = y1 if y2 in ("", "*") else int(y2)
        half = int(width) // 2 if special and width else 0
        if x1 == x2:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        found.append((layer, special) + tuple(v / units for v in rect))
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                              text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(v) for v in m.groups())
        rows.append((x / units, y / units, count * step / units))
    found = sections(text)
    parts = {name: statements for name, (body, statements) in found.items()}
    bodies = {name: body for name, (body, statements) in found.items()}

    components = {}
    for tokens in parts.get("COMPONENTS", []):
        if tokens[0] != "-":
            continue
        name, master = unescape(tokens[1]), tokens[2]
        status = [i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "COVER")]
        if status:
            i = status[0]
            x, y, orient = int(tokens[i + 2]) / units, int(tokens[i + 3]) / units, tokens[i + 5]
            components[name] = (master, x, y, orient)
        else:
            components[name] = (master, None, None, None)

    pins = {}
    for tokens in parts.get("PINS", []):
        if tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        shapes = []
        i = 0
        layer, rect = None, None
        while i < len(tokens):
            if tokens[i] == "LAYER":
                layer = tokens[i + 1]
                rect = [int(tokens[i + 3]), int(tokens[i + 4]), int(tokens[i + 7]), int(tokens[i + 8])]
                i += 9
                continue
            if tokens[i] in ("PLACED", "FIXED") and layer is not None:
                x, y = int(tokens[i + 2]), int(tokens[i + 3])
                shapes.append((layer, (x + rect[0]) / units, (y + rect[1]) / units,
                               (x + rect[2]) / units, (y + rect[3]) / units))
                i += 6
                continue
            i += 1
        pins.setdefault(name, {"use": use, "shapes": []})["shapes"].extend(shapes)

    blockages = {"placement": [], "layers": {}}
    for tokens in parts.get("BLOCKAGES", []):
        numbers = [int(t) / units for t in tokens if re.fullmatch(r"-?\d+", t)]
        rect = numbers[-4:]
        if tokens[1] == "LAYER":
            blockages["layers"].setdefault(tokens[2], []).append(rect)
        elif tokens[1] == "PLACEMENT":
            blockages["placement"].append(rect)

    wires = segments(bodies.get("SPECIALNETS", ""), True, units) + \
        segments(bodies.get("NETS", ""), False, units)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "wires": wires}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", m.group(2))
            if size:
                sizes[m.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(rects, box):
    return any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in rects)


def expected_slots(columns, north_columns):
    """Tiles by column from west to east, south tile first."""
    slots = {}
    index = 0
    for column in range(columns):
        slots[index] = (column, "south")
        index += 1
        if column < north_columns:
            slots[index] = (column, "north")
            index += 1
    return slots


def check(design, sizes, columns, north_columns, hub_columns):
    faults = []
    x0, y0, width, height = design["die"]
    if (x0, y0) != (0, 0):
        faults.append(f"die does not start at the origin: {x0}, {y0}")
    ratio = width / height
    if abs(ratio - ASPECT) > 0.01:
        faults.append(f"outline {width:.3f} x {height:.3f} um is {ratio:.3f}:1, not {ASPECT}:1")
    notch_x, notch_y = (1 - NOTCH_WIDTH) * width, NOTCH_HEIGHT * height
    notch = (notch_x + SNAP, notch_y + SNAP, width, height)

    def box(name):
        master, x, y, orient = design["components"][name]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    # Notch empty
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            faults.append(f"{name} is not placed")
        elif master in sizes and overlaps(box(name), notch):
            faults.append(f"{name} ({master}) lies in the notch")
    for x, y, length in design["rows"]:
        if overlaps((x, y, x + length, y + 0.27), notch):
            faults.append(f"row at ({x:.3f}, {y:.3f}) reaches into the notch")
    inner = (notch_x + EDGE_CLEARANCE + SNAP, notch_y + EDGE_CLEARANCE + SNAP, width, height)
    if not covers(design["blockages"]["placement"], notch):
        faults.append("no placement blockage covers the notch")
    for layer in ROUTING_LAYERS:
        if not covers(design["blockages"]["layers"].get(layer, []), inner):
            faults.append(f"no {layer} blockage covers the notch")
    for layer, special, *rect in design["wires"]:
        if overlaps(rect, notch):
            faults.append(f"{'supply' if special else 'signal'} wire on {layer} in the notch at {rect}")
            break

    # Tiles
    tiles = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.fullmatch(r"u_tile_(\d+)", name)
        if master == "abt_tile":
            if not match:
                faults.append(f"tile instance {name} is not named u_tile_N")
                continue
            tiles[int(match.group(1))] = name
            if orient != "N":
                faults.append(f"{name} is in orientation {orient}, not N")
    slots = expected_slots(columns, north_columns)
    if sorted(tiles) != sorted(slots):
        faults.append(f"tiles {sorted(tiles)} do not fill the slots {sorted(slots)}")
        return faults
    tile_w, tile_h = sizes["abt_tile"]
    column_x = {}
    row_y = {}
    for index, (column, row) in slots.items():
        lx, ly, _, _ = box(tiles[index])
        column_x.setdefault(column, []).append(lx)
        row_y.setdefault(row, []).append(ly)
    for column, xs in column_x.items():
        if max(xs) - min(xs) > 1e-6:
            faults.append(f"tiles of column {column} stand at different x: {xs}")
    for row, ys in row_y.items():
        if max(ys) - min(ys) > 1e-6:
            faults.append(f"tiles of the {row} row stand at different y: {ys}")
    xs = [column_x[c][0] for c in range(columns)]
    south_y, north_y = row_y["south"][0], row_y["north"][0]
    if south_y < STRIP:
        faults.append(f"south row at y {south_y:.3f} um leaves no {STRIP} um strip")
    for c in range(columns - 1):
        gap = xs[c + 1] - xs[c] - tile_w
        if not 0 < gap <= MAX_CHANNEL:
            faults.append(f"channel between columns {c} and {c + 1} is {gap:.3f} um")
    spine = north_y - south_y - tile_h
    if not 0 < spine <= MAX_CHANNEL:
        faults.append(f"spine between the tile rows is {spine:.3f} um")
    if south_y + tile_h > notch_y:
        faults.append("the south row reaches into the notch")
    if xs[north_columns - 1] + tile_w > notch_x or north_y + tile_h > height:
        faults.append("the north row reaches into the notch or beyond the die")

    # SRAMs in the hub
    hub = (xs[north_columns - 1] + tile_w, north_y, notch_x + SNAP, height)
    counts = {}
    sram_boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in SRAMS:
            continue
        counts[master] = counts.get(master, 0) + 1
        if orient not in SRAM_ORIENTATIONS:
            faults.append(f"{name} in orientation {orient} turns its pins from the west")
        b = box(name)
        sram_boxes.append((name, b))
        if not (b[0] >= hub[0] and b[1] >= hub[1] - SNAP and b[2] <= hub[2] and b[3] <= hub[3]):
            faults.append(f"{name} at {b[0]:.3f}, {b[1]:.3f} lies outside the hub")
    if counts != SRAMS:
        faults.append(f"SRAMs {counts}, expected {SRAMS}")
    if len({round(b[0], 3) for _, b in sram_boxes}) != hub_columns:
        faults.append(f"the SRAMs do not stand in {hub_columns} columns")
    blocks = [box(n) for n, (m, *_r) in design["components"].items() if m in sizes and (m in SRAMS or m == "abt_tile")]
    for name, b in sram_boxes:
        probe = (b[0] - MIN_LOGIC_CHANNEL, b[1], b[0], b[3])
        if any(overlaps(probe, other) for other in blocks):
            faults.append(f"{name} has less than {MIN_LOGIC_CHANNEL} um of logic channel on its pin edge")

    # Pins by side
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {s[0] for s in pin["shapes"]}
            if layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        if not pin["shapes"]:
            faults.append(f"port {name} has no pin")
            continue
        layer, lx, ly, ux, uy = pin["shapes"][0]
        if layer not in SIGNAL_LAYERS:
            faults.append(f"port {name} on {layer}, outside the signal layers")
        side = next((s for pattern, s in SIDES if fnmatch(name, pattern)), None)
        on = {
            "south": ly <= 1e-6,
            "west": lx <= 1e-6,
            "notch": (abs(ux - notch_x) <= SNAP and ly >= notch_y - SNAP)
                     or (abs(uy - notch_y) <= SNAP and lx >= notch_x - SNAP),
            "corner": abs((lx + ux) / 2 - notch_x) + abs((ly + uy) / 2 - notch_y) <= CORNER_REACH,
        }
        if side is None:
            faults.append(f"port {name} belongs to no interface")
        elif not on[side]:
            faults.append(f"port {name} at ({lx:.3f}, {ly:.3f}) is not on the {side} side")

    # Lanes in order, each under its tile's column
    previous = None
    for lane in range(2 * len(slots)):
        names = [f"score_s[{32 * lane + b}]" for b in range(32)] + \
                [f"score_dp[{32 * lane + b}]" for b in range(32)] + \
                [f"grad_data[{16 * lane + b}]" for b in range(16)]
        centres = []
        for name in names:
            shapes = design["pins"].get(name, {}).get("shapes")
            if shapes:
                centres.append((shapes[0][1] + shapes[0][3]) / 2)
        if len(centres) != len(names):
            faults.append(f"lane {lane} has {len(centres)} of its {len(names)} pins")
            continue
        column = slots[lane // 2][0]
        if min(centres) < xs[column] or max(centres) > xs[column] + tile_w:
            faults.append(f"lane {lane} leaves the span of its tile column {column}")
        if previous is not None and min(centres) <= previous:
            faults.append(f"lane {lane} is out of order along the south edge")
        previous = max(centres)

    # Routing layers
    for layer, special, *rect in design["wires"]:
        if not special and layer not in SIGNAL_LAYERS | {"M1"}:
            faults.append(f"signal wire on {layer}, above the top's signal layers")
            break
    supply = {layer for layer, special, *rect in design["wires"] if special}
    if not SUPPLY_LAYERS <= supply:
        faults.append(f"no supply straps on {sorted(SUPPLY_LAYERS - supply)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the tile, the SRAMs and the cells")
    parser.add_argument("--columns", type=int, default=11, help="tile columns of the south row")
    parser.add_argument("--north-columns", type=int, default=5, help="western columns with a north tile")
    parser.add_argument("--hub-columns", type=int, default=3, help="SRAM columns of the hub")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    faults = check(design, sizes, args.columns, args.north_columns, args.hub_columns)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} floorplan faults in {args.def_file}")
        return 1
    width, height = design["die"][2:]
    print(f"floorplan holds: {width:.3f} x {height:.3f} um, {len(design['components'])} instances, "
          f"{len(design['pins'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
