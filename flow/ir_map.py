#!/usr/bin/env python3
"""IR map of abt_top from the sign-off's static IR outputs.

Writes a PNG of the drop on VDD and VSS over the die, with the blocks and
the bumps, and prints the worst blocks of each rail and the drop layer by
layer from the worst tile's pin point up to M7. runs/18_abt_top_ir_before.png
and runs/18_abt_top_ir_after.png were made by this script.
"""

import argparse
import collections
import re
import struct
import zlib

import numpy as np
import pandas as pd

RAILS = ("VDD", "VSS")
GRID_LAYERS = ("M5", "M6", "M7", "M8", "M9")

# Strap widths of the grid in um (flow/top_pdn.tcl and the tile's M5 pins)
STRAP_WIDTH = {"M5": 0.12, "M6": 0.288, "M7": 0.544, "M8": 2.0, "M9": 2.0}

# Cuts in the grid's via arrays (the DEF's VIAS section). A via's drop is
# taken as its current through the kit's ohms a cut over all the cuts, an
# estimate, since the solver's own split of an array is not written out.
VIA_CUTS = {("M5", "M6"): 2, ("M6", "M7"): 28, ("M7", "M8"): 182, ("M8", "M9"): 306}


def read_def(path):
    """Die size and the placed blocks (name, master, x, y) in um."""
    die, blocks = None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            match = re.match(r"\s+- (\S+) (abt_tile|fakeram\S*) \+ FIXED \( (\d+) (\d+) \) N", line)
            if match:
                name, master, x, y = match.groups()
                blocks.append((name, master, int(x) / 1000, int(y) / 1000))
            if line.startswith("NETS"):
                break
    return die, blocks


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s+SIZE (\S+) BY (\S+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_bumps(path):
    return [tuple(float(v) for v in line.split(",")[:3]) for line in open(path) if line.strip()]


def supply_volts(log):
    return float(re.search(r"Supply voltage\s*:\s*(\S+)", open(log).read()).group(1))


def sheet_ohms(script):
    """Layer resistances that the sign-off's solver was given."""
    text = open(script).read()
    pairs = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text).group(1)
    items = re.findall(r'"([^"]*)"', pairs)
    return {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}


# Colours and a small font, five rows a glyph
def colour(values, top):
    anchors = np.array([[48, 18, 59], [40, 120, 230], [30, 200, 150], [240, 220, 40], [220, 40, 20]], float)
    position = np.clip(values / top, 0, 1) * (len(anchors) - 1)
    low = np.floor(position).astype(int).clip(0, len(anchors) - 2)
    fraction = (position - low)[..., None]
    return (anchors[low] * (1 - fraction) + anchors[low + 1] * fraction).astype(np.uint8)


GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "m": "0000011010101011010110101",
}


def text(image, x, y, string, scale=2, ink=(255, 255, 255)):
    for character in string:
        glyph = GLYPHS[character]
        columns = len(glyph) // 5
        for row in range(5):
            for column in range(columns):
                if glyph[row * columns + column] == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = ink
        x += (columns + 1) * scale


def rectangle(image, x0, y0, x1, y1, ink):
    height, width = image.shape[:2]
    x0, x1 = max(0, x0), min(width - 1, x1)
    y0, y1 = max(0, y0), min(height - 1, y1)
    image[y0, x0:x1 + 1] = ink
    image[y1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0] = ink
    image[y0:y1 + 1, x1] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Drop map of one rail, one pixel a micron
def drop_map(voltages, volts, die, blocks, sizes):
    width, height = int(np.ceil(die[0])), int(np.ceil(die[1]))
    drop = np.abs(volts - voltages["Voltage"].to_numpy()) * 1e3
    cells = ~voltages["Instance"].isin([b[0] for b in blocks])
    xs = voltages["X location"].to_numpy()[cells].astype(int).clip(0, width - 1)
    ys = voltages["Y location"].to_numpy()[cells].astype(int).clip(0, height - 1)
    flat = np.full(height * width, -1.0)
    np.maximum.at(flat, ys * width + xs, drop[cells])
    grid = np.where(flat.reshape(height, width) < 0, np.nan, flat.reshape(height, width))

    # Fill the gaps between cells from their neighbours
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=np.nan)
        stack = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                          for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        neighbours = np.nanmax(np.where(np.isnan(stack), -1, stack), axis=0)
        grid = np.where(np.isnan(grid) & (neighbours >= 0), neighbours, grid)

    # Each block at the drop the solver gave its pins
    by_name = dict(zip(voltages["Instance"], drop))
    for name, master, x, y in blocks:
        if name in by_name:
            w, h = sizes[master]
            grid[int(y):int(y + h), int(x):int(x + w)] = by_name[name]
    return grid, drop, by_name


def panel(grid, top, blocks, sizes, bumps, other_bumps, worst, label):
    image = colour(np.nan_to_num(grid), top)
    image[np.isnan(grid)] = (60, 60, 60)
    for name, master, x, y in blocks:
        w, h = sizes[master]
        rectangle(image, int(x), int(y), int(x + w), int(y + h), (255, 255, 255))
    for x, y, size in other_bumps:
        rectangle(image, int(x - size / 2), int(y - size / 2), int(x + size / 2), int(y + size / 2), (150, 150, 150))
    for x, y, size in bumps:
        rectangle(image, int(x - size / 2), int(y - size / 2), int(x + size / 2), int(y + size / 2), (0, 0, 0))
        rectangle(image, int(x - size / 2) + 1, int(y - size / 2) + 1, int(x + size / 2) - 1, int(y + size / 2) - 1, (0, 0, 0))
    x, y = int(worst[0]), int(worst[1])
    image[max(0, y - 6):y + 7, x - 1:x + 2] = (255, 255, 255)
    image[y - 1:y + 2, max(0, x - 6):x + 7] = (255, 255, 255)
    image = image[::-1].copy()
    text(image, 6, 6, label, scale=3)
    return image


# Worst path from a block's pin point up to M7
# The solver's currents carry no sign, so the trace follows the largest
# current that goes up a layer or on along the way it runs on this layer,
# which keeps it on the flow from the pin towards the bumps. Above M7 the
# current spreads over the M8 and M9 mesh, and the rest of the drop is
# given as one figure.
def worst_path(currents, start, ohms):
    edges = collections.defaultdict(list)
    for row in currents.itertuples(index=False):
        a, b = (row[0], row[1], row[2]), (row[3], row[4], row[5])
        edges[a].append((b, row[6]))
        edges[b].append((a, row[6]))
    node = min((n for n in edges if n[0] == "M5"), key=lambda n: abs(n[1] - start[0]) + abs(n[2] - start[1]))
    seen, steps, heading = {node}, [], None
    while node[0] != "M7":
        choices = []
        for other, amps in edges[node]:
            if other in seen or other[0] < node[0]:
                continue
            way = (np.sign(other[1] - node[1]), np.sign(other[2] - node[2]))
            if other[0] == node[0] and heading is not None and way != heading:
                continue
            choices.append((amps, other, way))
        amps, other, way = max(choices, key=lambda choice: choice[0])
        if other[0] == node[0]:
            length = abs(other[1] - node[1]) + abs(other[2] - node[2])
            steps.append((node[0], amps, length, amps * ohms[node[0]] * length / STRAP_WIDTH[node[0]], node, other))
            heading = way
        else:
            cut = "V" + node[0][1:]
            steps.append((cut, amps, 0.0, amps * ohms[cut] / VIA_CUTS[(node[0], other[0])], node, other))
            heading = None
        seen.add(other)
        node = other
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/abt_top/ir", help="the sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", default="build/abt_top/top_finish.def")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the tile and the SRAMs")
    parser.add_argument("--bumps", default="build/abt_top/reports/top_bumps_%s.csv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale-mv", type=float, default=14.0)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    bumps = {rail: read_bumps(args.bumps % rail) for rail in RAILS}
    panels = []
    supply = supply_volts(f"{args.ir}/VDD.log")
    for rail in RAILS:
        volts = supply_volts(f"{args.ir}/{rail}.log")
        voltages = pd.read_csv(f"{args.ir}/{rail}.voltage.csv")
        grid, drop, by_name = drop_map(voltages, volts, die, blocks, sizes)
        worst = int(np.argmax(drop))
        worst_row = voltages.iloc[worst]
        point = (worst_row["X location"], worst_row["Y location"])
        print(f"{rail}: worst {drop[worst]:.2f} mV ({drop[worst] / (10 * supply):.2f}% of {supply:g} V) "
              f"at {worst_row['Instance']} ({point[0]:.3f}, {point[1]:.3f})")
        for name, value in sorted(by_name.items(), key=lambda item: -item[1])[:6]:
            row = voltages[voltages["Instance"] == name].iloc[0]
            print(f"  {name:32s} {value:6.2f} mV at ({row['X location']:.3f}, {row['Y location']:.3f})")

        other = "VSS" if rail == "VDD" else "VDD"
        label = f"{rail} {drop[worst]:.1f}mV"
        panels.append(panel(grid, args.scale_mv, blocks, sizes, bumps[rail], bumps[other], point, label))

        # Path by layer
        currents = pd.read_csv(f"{args.ir}/{rail}.current.csv")
        currents.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "amps"]
        currents = currents[currents["layer0"].isin(GRID_LAYERS) & currents["layer1"].isin(GRID_LAYERS)]
        steps = worst_path(currents, point, sheet_ohms(f"{args.ir}/{rail}.tcl"))
        print(f"  path from the worst pin point, by layer:")
        lower = 0.0
        for layer, amps, length, value, node, other in steps:
            place = f"({node[1]:.3f}, {node[2]:.3f}) to ({other[1]:.3f}, {other[2]:.3f})"
            span = f"{length:5.2f} um" if length else "  via   "
            print(f"    {layer:3s} {place:40s} {span} {amps * 1e3:5.2f} mA {value * 1e3:5.2f} mV")
            lower += value * 1e3
        print(f"    sum up to M7 {lower:5.2f} mV, of the solver's {drop[worst]:.2f} mV to the bumps")

    # Colour bar under the panels
    width = panels[0].shape[1]
    bar = np.full((40, width, 3), 30, np.uint8)
    ramp = colour(np.linspace(0, args.scale_mv, width - 120)[None, :].repeat(12, 0), args.scale_mv)
    bar[6:18, 60:width - 60] = ramp
    text(bar, 54, 24, "0", scale=2)
    middle = f"{args.scale_mv / 2:g}"
    text(bar, width // 2 - 4 * len(middle), 24, middle, scale=2)
    text(bar, width - 80, 24, f"{args.scale_mv:g} mV", scale=2)
    gap = np.full((4, width, 3), 30, np.uint8)
    write_png(args.out, np.concatenate([panels[0], gap, panels[1], bar]))


if __name__ == "__main__":
    main()
