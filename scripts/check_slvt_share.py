#!/usr/bin/env python3

import argparse
import re

from check_support import Netlist, Verdict, need_file

CHECK = "slvt share"
# the specification's bound on super-low-threshold cells, as a share of the standard cells
LIMIT = 0.25
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=NETLIST")
    parser.add_argument("--top", default="greenockite")
    args = parser.parse_args()

    verdict = Verdict(CHECK)
    for entry in args.netlist:
        label, path = entry.split("=", 1)
        need_file(CHECK, path)
        try:
            masters = Netlist(path, args.top).masters()
        except (OSError, ValueError) as error:
            verdict.item(label, False, f"{path} could not be read: {error}")
            continue
        counts = {"R": 0, "L": 0, "SL": 0}
        others = {}
        for master, count in masters.items():
            match = FLAVOUR.search(master)
            if match:
                counts[match.group(1)] += count
            else:
                others[master] = count
        cells = sum(counts.values())
        share = counts["SL"] / cells if cells else 1.0
        verdict.item(label, cells > 0 and share <= LIMIT,
                     f"{counts['SL']} SLVT of {cells} standard cells, {100 * share:.2f}% (at most {100 * LIMIT:.0f}%); "
                     f"LVT {counts['L']}, RVT {counts['R']}; not counted: "
                     + (", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "nothing"))
    verdict.finish()


if __name__ == "__main__":
    main()
