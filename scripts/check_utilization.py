#!/usr/bin/env python3

import argparse
import json

from check_support import Netlist, Verdict, need_file, read_lef

CHECK = "utilization"
# the specification's utilization of each revision: standard cells of the scan-inserted netlist and
# macros over the core
TARGETS = {"a": 0.51, "b": 0.56}
SITE = "asap7sc7p5t"


def def_outline(path):
    """Die and core of a DEF, the core being the span of its rows; the sections behind the rows are not read."""
    scale = None
    die = None
    rows = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
    if scale is None or die is None or not rows:
        raise ValueError(f"{path} has no units, die area or rows")
    return scale, [value / scale for value in die], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="LABEL:REVISION:OUTLINE_JSON:DEF, one a revision")
    parser.add_argument("--netlist", required=True, help="the scan-inserted netlist of both revisions")
    parser.add_argument("--top", default="greenockite")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    verdict = Verdict(CHECK)
    need_file(CHECK, args.netlist)
    for path in args.lef:
        need_file(CHECK, path)
    cells, sites = read_lef(args.lef)
    if SITE not in sites:
        verdict.item("site", False, f"no site {SITE} in the LEF files")
        verdict.finish()
    site_width, row_height = sites[SITE]
    try:
        masters = Netlist(args.netlist, args.top).masters()
    except (OSError, ValueError) as error:
        verdict.item("netlist", False, str(error))
        verdict.finish()
    unsized = sorted(master for master in masters if cells.get(master, {}).get("size") is None)
    verdict.item("netlist", not unsized, f"{args.netlist}, {sum(masters.values())} instances; "
                 f"masters without a LEF size: {unsized[:4] or 'none'}")
    standard = 0.0
    macros = 0.0
    for master, count in masters.items():
        if master in unsized:
            continue
        width, height = cells[master]["size"]
        if cells[master]["class"].startswith("BLOCK"):
            macros += count * width * height
        else:
            standard += count * width * height

    for level in args.level:
        label, revision, outline_path, def_path = level.split(":", 3)
        need_file(CHECK, outline_path)
        need_file(CHECK, def_path)
        try:
            with open(outline_path) as source:
                outline = json.load(source)
            scale, die, rows = def_outline(def_path)
        except (OSError, ValueError, KeyError) as error:
            verdict.item(f"{label} outline", False, str(error))
            continue
        core = [min(row[0] for row in rows) / scale, min(row[1] for row in rows) / scale,
                max(row[2] for row in rows) / scale, max(row[1] for row in rows) / scale + row_height]
        width = core[2] - core[0]
        height = core[3] - core[1]
        same = all(abs(a - b) < 1e-3 for a, b in zip(core + die, outline["core"] + outline["die"]))
        verdict.item(f"{label} outline", same,
                     f"{def_path}: core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, "
                     f"die {die[2]:.3f} x {die[3]:.3f} um; {outline_path}: core {' '.join(f'{v:.3f}' for v in outline['core'])}")

        # the outline rounds the core width up to whole sites and, where it sets the height, the height up to
        # whole rows, so the utilization can fall short of the target by that much and never exceed it
        target = TARGETS[revision]
        rounding = 1 - (1 - site_width / width) * ((1 - row_height / height) if revision == "a" else 1)
        lowest = target * (1 - rounding)
        utilization = (standard + macros) / (width * height)
        verdict.item(f"{label} utilization", lowest - 1e-9 <= utilization <= target + 1e-9,
                     f"{100 * utilization:.3f}% = ({standard:.1f} um2 of cells + {macros:.1f} um2 of macros) / "
                     f"{width:.3f} x {height:.3f} um; target {100 * target:.0f}%, "
                     f"{100 * lowest:.3f}% to {100 * target:.3f}% within the outline's rounding; "
                     f"{outline_path} gives {100 * outline['utilization']:.2f}%", level=label)
    verdict.finish()


if __name__ == "__main__":
    main()
