"""Island sites for the top's spare cells.

Reads the centres of the top's placed logic cells and the sites already
chosen, and adds sites until every cell lies within the radius of one. The
cells are counted in bins of 4 um, each standing at the mean of its cells,
and each new site is the bin that covers the most cells not yet covered, so
the islands follow the logic and none lands in an empty region.
"""

import argparse
import heapq
import math
import sys

BIN_UM = 4.0


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"{path}:{number}: expected 'x y', got '{line.strip()}'")
            points.append((float(words[0]), float(words[1])))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell centres, x y in um, a line each")
    parser.add_argument("--seeds", help="sites already chosen, x y in um")
    parser.add_argument("--radius", type=float, required=True, help="distance that a site covers, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_points(args.cells)
    seeds = read_points(args.seeds) if args.seeds else []
    if not cells:
        sys.exit("no cells to cover")

    # Cells by bin, each bin standing at the mean of its cells
    members = {}
    for x, y in cells:
        members.setdefault((int(x // BIN_UM), int(y // BIN_UM)), []).append((x, y))
    bins = {}
    for key, points in members.items():
        bins[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), len(points))

    reach = int(math.ceil(args.radius / BIN_UM)) + 1
    radius2 = args.radius * args.radius

    def bins_near(site):
        sx, sy = site
        bx, by = int(sx // BIN_UM), int(sy // BIN_UM)
        for i in range(bx - reach, bx + reach + 1):
            for j in range(by - reach, by + reach + 1):
                entry = bins.get((i, j))
                if entry and (entry[0] - sx) ** 2 + (entry[1] - sy) ** 2 <= radius2:
                    yield (i, j)

    uncovered = set(bins)
    for seed in seeds:
        uncovered.difference_update(bins_near(seed))

    def gain(site):
        return sum(bins[key][2] for key in bins_near(site) if key in uncovered)

    # Lazy greedy: a site's gain only falls as others are chosen, so a site
    # whose gain, computed again, still leads the queue is the best one.
    queue = [(-gain((entry[0], entry[1])), key) for key, entry in bins.items()]
    heapq.heapify(queue)
    sites = []
    while uncovered:
        if not queue:
            sys.exit(f"{len(uncovered)} bins of cells cannot be covered")
        _, key = heapq.heappop(queue)
        site = bins[key][:2]
        now = gain(site)
        if now == 0:
            continue
        if queue and now < -queue[0][0]:
            heapq.heappush(queue, (-now, key))
            continue
        sites.append(site)
        uncovered.difference_update(bins_near(site))

    with open(args.out, "w") as handle:
        for x, y in sites:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare sites: {len(seeds)} given, {len(sites)} added for {len(cells)} cells within {args.radius:g} um")


if __name__ == "__main__":
    main()
