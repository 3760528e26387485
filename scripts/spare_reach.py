#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import defaultdict

from floorplan_picture import read_def

PHYSICAL = re.compile(r"(TAPCELL|DECAP|FILLER)\w*_ASAP7_75t_(R|L|SL)$|fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=50.0, help="um from a cell to a cluster's centre")
    parser.add_argument("--clusters", type=int, default=3, help="clusters that a change of the planned size needs")
    parser.add_argument("--unit", action="append", default=[], help="instance prefix reported on its own, e.g. u_ahb")
    parser.add_argument("--leave-out", default=r"\.u_clock_gate\.", help="cells that stand apart from the logic")
    args = parser.parse_args()

    design = read_def(args.def_file)
    clusters = defaultdict(list)
    cells = []
    for name, master, x, y, _orient in design["components"]:
        x *= design["dbu"]
        y *= design["dbu"]
        if name.startswith(args.prefix):
            clusters[name[len(args.prefix):].split("_")[0]].append((x, y))
        elif not PHYSICAL.search(master) and not re.search(args.leave_out, name):
            cells.append((name, x, y))
    if not clusters or not cells:
        sys.exit(f"error: {args.def_file} has {len(clusters)} spare clusters and {len(cells)} logic cells")
    centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in clusters.values()]

    def reach(x, y):
        return sum(1 for cx, cy in centres if math.hypot(cx - x, cy - y) <= args.reach)

    def needed(x, y):
        return sorted(math.hypot(cx - x, cy - y) for cx, cy in centres)[args.clusters - 1]

    counts = [reach(x, y) for _, x, y in cells]
    farthest = max(cells, key=lambda cell: needed(cell[1], cell[2]))
    print(f"{args.def_file}: {len(clusters)} spare clusters, {len(cells)} logic cells; clusters within "
          f"{args.reach:.0f} um of a cell: at least {min(counts)}, {args.clusters} or more for "
          f"{100.0 * sum(1 for count in counts if count >= args.clusters) / len(counts):.1f}% of cells; "
          f"{args.clusters} clusters lie within {needed(farthest[1], farthest[2]):.1f} um of every cell "
          f"(farthest: {farthest[0]} at {farthest[1]:.1f} {farthest[2]:.1f} um)")
    for unit in args.unit:
        inside = [(count, needed(x, y)) for (name, x, y), count in zip(cells, counts) if name.startswith(unit + ".")]
        if not inside:
            sys.exit(f"error: no cell of {unit} in {args.def_file}")
        print(f"  {unit}: {len(inside)} cells, at least {min(count for count, _ in inside)} clusters within "
              f"{args.reach:.0f} um, {args.clusters} within {max(distance for _, distance in inside):.1f} um")


if __name__ == "__main__":
    main()
