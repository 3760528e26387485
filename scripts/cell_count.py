#!/usr/bin/env python3

import argparse
import re

from outline import netlist_masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--macro", action="append", required=True)
    args = parser.parse_args()

    masters = netlist_masters(args.netlist, args.top)
    macros = sum(count for master, count in masters.items() if master in args.macro)
    cells = {master: count for master, count in masters.items() if master not in args.macro}
    total = sum(cells.values())
    registers = sum(count for master, count in cells.items() if re.match(r"(S?DF|ASYNC_DF)", master))
    gates = sum(count for master, count in cells.items() if master.startswith("ICG"))
    flavours = {}
    for master, count in cells.items():
        flavour = master.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + count
    print(f"LANES {args.lanes}: {total} standard cells ({registers} flip-flops, {gates} clock gates), {macros} macros")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        count = flavours.get(flavour, 0)
        print(f"  {name:5s} {count:7d} cells, {100.0 * count / total:5.1f}%")


if __name__ == "__main__":
    main()
