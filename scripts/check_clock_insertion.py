#!/usr/bin/env python3

import argparse
import os
import re

from check_support import Verdict, is_spare, lef_kind, read_def_connectivity, read_lef, used_spares

CHECK = "clock insertion"
# the specification's insertion delay of clk to every sink, in ps
LIMIT = 350.0
CLOCK = "clk"
REGISTER = re.compile(r"S?DF|DFF|ASYNC")


def read_report(path):
    """One corner's clock report of flow/check_clock_insertion.tcl, or None where it did not reach its end."""
    if not os.path.isfile(path):
        return None
    report = {"no_arrival": [], "sinks": {}, "insertion": {}, "slew": {}}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[-1] != "end":
        return None
    for line in lines:
        words = line.split()
        if words[0] in ("corner", "layout", "parasitics"):
            report[words[0]] = words[1]
        elif words[0] == "no_arrival":
            report["no_arrival"].append(f"{words[1]} {words[2]}")
        elif words[0] == "sinks":
            report["sinks"][words[1]] = {"count": int(words[2])}
            if len(words) == 7:
                report["sinks"][words[1]].update(flops=int(words[4]), macros=int(words[6]))
        elif words[0] == "insertion":
            report["insertion"].setdefault(words[1], {})[words[2]] = (float(words[3]), words[4] if len(words) > 4 else "")
        elif words[0] == "slew":
            report["slew"][words[1]] = (float(words[3]), words[4])
        elif words[0] == "unclocked":
            report["unclocked"] = int(words[1])
            report["unclocked_cells"] = []
        elif words[0] == "unclocked_cell":
            report.setdefault("unclocked_cells", []).append(words[1].replace("\\", ""))
    return report


def spare_use(path, cells):
    """Spare cells of a layout and those of them in use, or the reason the layout could not be read."""
    try:
        instances, ports = read_def_connectivity(path)
    except (OSError, ValueError) as error:
        return None, str(error)
    spares = {name: master for name, (master, _pins) in instances.items() if is_spare(name)}
    return (spares, used_spares(instances, lef_kind(cells), ports)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LABEL:CORNER=REPORT")
    parser.add_argument("--layout", action="append", required=True, help="LABEL=DEF the reports were made on")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    verdict = Verdict(CHECK)
    cells, _sites = read_lef(args.lef)
    layouts = dict(entry.split("=", 1) for entry in args.layout)
    spare_cells = {}
    for entry in args.report:
        key, path = entry.split("=", 1)
        label, corner = key.split(":", 1)
        report = read_report(path)
        if report is None:
            verdict.item(f"{label} {corner}", False, f"{path} is missing or did not reach its end")
            continue
        insertion = report["insertion"].get(CLOCK, {})
        sinks = report["sinks"].get(CLOCK, {})
        if report.get("corner") != corner or not all(side in insertion for side in ("max", "min", "mean")) \
                or sinks.get("count", 0) == 0 or "unclocked" not in report \
                or report["unclocked"] != len(report["unclocked_cells"]):
            verdict.item(f"{label} {corner}", False, f"{path} holds no {CLOCK} figures for the {corner} corner")
            continue
        latest, worst = insertion["max"]
        earliest, first = insertion["min"]
        mean = insertion["mean"][0]
        verdict.item(f"{label} {corner}", latest <= LIMIT,
                     f"{CLOCK} insertion max {latest:.1f} ps at {worst}, min {earliest:.1f} ps at {first}, "
                     f"mean {mean:.1f} ps over {sinks['count']} sinks ({sinks.get('flops', '?')} flip-flops, "
                     f"{sinks.get('macros', '?')} macros); limit {LIMIT:.0f} ps")

        # the reports name the layout by the path they were given, so the same file is read here
        layout = layouts.get(label)
        if layout is None or os.path.abspath(layout) != os.path.abspath(report.get("layout", "")):
            verdict.item(f"{label} {corner} sinks", False, f"{path} was made on {report.get('layout')}, "
                                                           f"not on the layout given for {label} ({layout})")
            continue
        if layout not in spare_cells:
            spare_cells[layout] = spare_use(layout, cells)
        use, error = spare_cells[layout]
        if use is None:
            verdict.item(f"{label} {corner} sinks", False, f"{layout} could not be read: {error}")
            continue
        spares, used = use
        left_out = [name for name in report["unclocked_cells"] if name in spares and name not in used]
        unclocked = [name for name in report["unclocked_cells"] if name not in left_out]
        used_flops = [name for name in used if name not in unclocked and REGISTER.match(spares[name])]
        unused_flops = [name for name, master in spares.items() if name not in used and REGISTER.match(master)]
        verdict.item(f"{label} {corner} sinks", not report["no_arrival"] and not unclocked,
                     f"{len(report['no_arrival'])} sinks without an arrival {report['no_arrival'][:3]}, {len(unclocked)} "
                     f"registers on neither clock {unclocked[:3]}, {len(used_flops)} used spare flip-flops clocked, "
                     f"{len(unused_flops)} unused spare flip-flops of which {len(left_out)} on neither clock are left out")
    verdict.finish()


if __name__ == "__main__":
    main()
