#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_clock_insertion import read_report
from check_support import Verdict, need_file

CHECK = "clock slew"
CLOCKS = ("clk", "hclk")


def commands(path):
    """The commands of a constraints file, continuation lines joined and comments dropped."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def clock_limits(path):
    """Max transition limits on clock paths in one constraints file and the files it sources, as
    (limit in ps, clocks, source), with notes on the limits that do not bind clock paths and the files read."""
    limits = []
    notes = []
    scale = 1.0
    pending = [path]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or not os.path.isfile(current):
            continue
        seen.add(current)
        for line in commands(current):
            words = line.replace("[", " [ ").replace("]", " ] ").replace("{", " ").replace("}", " ").split()
            if not words:
                continue
            if words[0] == "source" and len(words) == 2:
                pending.append(words[1] if os.path.isabs(words[1]) else os.path.join(os.path.dirname(current), words[1]))
            elif words[0] == "set_cmd_units" and "-time" in words:
                unit = words[words.index("-time") + 1]
                scale = {"ps": 1.0, "ns": 1000.0}.get(unit)
                if scale is None:
                    raise ValueError(f"{current}: time unit {unit} is not read")
            elif words[0] == "set_max_transition":
                flags = {word for word in words if word.startswith("-")}
                values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                if not values:
                    raise ValueError(f"{current}: unread limit in '{line}'")
                limit = float(values[0]) * scale
                if "-data_path" in flags and "-clock_path" not in flags:
                    notes.append(f"{current}: '{line}' binds data paths only")
                elif "current_design" in words:
                    limits.append((limit, list(CLOCKS), f"{current}: '{line}'"))
                elif "get_clocks" in words or "all_clocks" in words:
                    if "all_clocks" in words:
                        names = list(CLOCKS)
                    else:
                        start = words.index("get_clocks") + 1
                        names = [word for word in words[start:words.index("]", start)] if not word.startswith("-")]
                    limits.append((limit, names, f"{current}: '{line}'"))
                else:
                    notes.append(f"{current}: '{line}' binds ports or pins, not clock paths")
    return limits, notes, sorted(seen)


def mode_of(path):
    return os.path.splitext(os.path.basename(path))[0]


def modes(args):
    needed = []
    for path in args.sdc:
        need_file(CHECK, path)
        try:
            limits, _notes, _read = clock_limits(path)
        except ValueError as error:
            print(f"FAIL  constraints: {error}", file=sys.stderr)
            sys.exit(1)
        if limits:
            needed.append(mode_of(path))
    print(" ".join(needed))


def judge(args):
    verdict = Verdict(CHECK)
    for path in args.sdc:
        need_file(CHECK, path)
        mode = mode_of(path)
        try:
            limits, notes, read = clock_limits(path)
        except ValueError as error:
            verdict.item(mode, False, str(error))
            continue
        for note in notes:
            verdict.note(note)
        if not limits:
            verdict.item(mode, True, f"no max transition on clock paths in {', '.join(read)}, so the clock-path slew "
                                     "has no limit to be measured against")
            continue
        for entry in args.level:
            label, folder = entry.split("=", 1)
            for corner in args.corner:
                report_path = os.path.join(folder, f"clock_{mode}_{corner}.txt")
                report = read_report(report_path)
                if report is None:
                    verdict.item(f"{mode} {label} {corner}", False, f"{report_path} is missing or did not reach its end")
                    continue
                for limit, names, source in limits:
                    for name in names:
                        if name not in report["slew"]:
                            verdict.item(f"{mode} {label} {corner} {name}", False, f"{report_path} has no slew of {name}")
                            continue
                        slew, pin = report["slew"][name]
                        verdict.item(f"{mode} {label} {corner} {name}", slew <= limit,
                                     f"clock-path slew max {slew:.1f} ps at {pin}; limit {limit:.1f} ps from {source}")
    verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)
    modes_parser = commands_parser.add_parser("modes", help="print the modes whose constraints limit clock-path slew")
    modes_parser.add_argument("sdc", nargs="+")
    judge_parser = commands_parser.add_parser("judge", help="judge the clock reports of those modes")
    judge_parser.add_argument("sdc", nargs="+")
    judge_parser.add_argument("--level", action="append", required=True, help="LABEL=FOLDER of the clock reports")
    judge_parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()
    if args.command == "modes":
        modes(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
