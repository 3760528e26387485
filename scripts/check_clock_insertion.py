#!/usr/bin/env python3

import argparse
import os
import re

from check_support import Verdict

CHECK = "clock insertion"
# the specification's insertion delay of clk to every sink, in ps
LIMIT = 350.0
CLOCK = "clk"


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
            report["unclocked_names"] = words[2:]
        elif words[0] == "spares":
            report["spares"] = int(words[1])
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LABEL:CORNER=REPORT")
    args = parser.parse_args()

    verdict = Verdict(CHECK)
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
                or sinks.get("count", 0) == 0 or "unclocked" not in report or "spares" not in report:
            verdict.item(f"{label} {corner}", False, f"{path} holds no {CLOCK} figures for the {corner} corner")
            continue
        latest, worst = insertion["max"]
        earliest, first = insertion["min"]
        mean = insertion["mean"][0]
        verdict.item(f"{label} {corner}", latest <= LIMIT,
                     f"{CLOCK} insertion max {latest:.1f} ps at {worst}, min {earliest:.1f} ps at {first}, "
                     f"mean {mean:.1f} ps over {sinks['count']} sinks ({sinks.get('flops', '?')} flip-flops, "
                     f"{sinks.get('macros', '?')} macros); limit {LIMIT:.0f} ps")
        missing = report["no_arrival"] + report["unclocked_names"]
        verdict.item(f"{label} {corner} sinks", not report["no_arrival"] and report["unclocked"] == 0,
                     f"{len(report['no_arrival'])} sinks without an arrival, {report['unclocked']} registers on "
                     f"neither clock {missing[:3]}, {report['spares']} spare registers left out")
    verdict.finish()


if __name__ == "__main__":
    main()
