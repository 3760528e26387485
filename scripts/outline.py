#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

import flow_settings


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return sizes, sites


def netlist_masters(path, top):
    # structural Verilog as synthesis writes it: one "MASTER NAME (" line per instance
    masters = {}
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == top
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            if not inside:
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        sys.exit(f"outline: no instances of {top} in {path}")
    return masters


def scan_twin(master):
    # flip-flops are counted as the scan flip-flops that the scan swap puts in their place
    match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
    if match:
        return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"
    return master


def snap(value, step):
    # up to the grid, so that the utilization stays at or under its target
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--height-from", help="outline JSON whose core height is kept")
    parser.add_argument("--scan-twins", action="store_true", help="count flip-flops as their scan twins")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = flow_settings.read(args.settings)
    utilization = float(flow_settings.table(settings, "core_utilization")[args.revision])
    macro_masters = flow_settings.tcl_words(settings["macro_masters"])
    sizes, sites = lef_sizes(args.lef)
    site_width, row_height = sites[settings["site"]]
    masters = netlist_masters(args.netlist, args.top)

    standard = 0.0
    macros = 0.0
    cells = 0
    for master, count in masters.items():
        name = scan_twin(master) if args.scan_twins else master
        if name not in sizes:
            sys.exit(f"outline: no LEF size for {name}")
        width, height = sizes[name]
        if master in macro_masters:
            macros += count * width * height
        else:
            standard += count * width * height
            cells += count

    area = (standard + macros) / utilization
    if args.height_from:
        with open(args.height_from) as source:
            height = json.load(source)["core_height"]
        width = snap(area / height, site_width)
    else:
        width = snap(math.sqrt(area * flow_settings.number(settings, "core_aspect_ratio")), site_width)
        height = snap(area / width, row_height)

    margin = flow_settings.number(settings, "core_margin")
    core = [margin, margin, round(margin + width, 3), round(margin + height, 3)]
    die = [0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3)]
    result = {
        "revision": args.revision,
        "netlist": args.netlist,
        "standard_cells": cells,
        "standard_area": round(standard, 3),
        "macro_area": round(macros, 3),
        "utilization": round((standard + macros) / (width * height), 4),
        "core_width": width,
        "core_height": height,
        "core": core,
        "die": die,
    }
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write(f"set outline_revision {args.revision}\n")
        out.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
    print(f"outline: {cells} cells, {standard:.1f} um2 cells and {macros:.1f} um2 macros, "
          f"core {width:.3f} x {height:.3f} um at {100 * result['utilization']:.2f}%")


if __name__ == "__main__":
    main()
