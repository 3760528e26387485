#!/usr/bin/env python3

import argparse
import hashlib
import json
import os

from check_support import Verdict

CHECK = "sdc readback"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# worst slack read back against the sign-off's, in ps. The hand-off parasitics come from the router's own
# extraction and read up to 9 ps of setup slack worse than the sign-off's; better than the sign-off they
# were by 0.6 ps at most.
WORSE_PS = 15.0
BETTER_PS = 3.0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    if not os.path.isfile(path):
        return None
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[-1] != "end":
        return None
    report = {"clocks": {}, "messages": []}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("corner", "constraints", "netlist", "parasitics", "mode"):
            report[words[0]] = words[1]
        elif words[0] == "unmatched":
            report["unmatched"] = (int(words[1]), " ".join(words[2:]))
        elif words[0] == "message":
            report["messages"].append(" ".join(words[1:]))
        elif words[0] == "clock":
            report["clocks"][words[1]] = (float(words[3]), words[5] == "1")
        elif words[0] in ("setup", "hold"):
            report[words[0]] = None if words[1] == "none" else (float(words[1]), words[2])
        else:
            raise ValueError(f"unread line: {line}")
    return report


def signoff_figures(verdict, label, path, layout):
    """The figures of the sign-off's last whole run, if that run read this layout."""
    try:
        with open(path) as source:
            run = json.load(source)
    except (OSError, ValueError) as error:
        verdict.item(f"{label} sign-off run", False, f"{path} can't be read: {error}")
        return None
    if not os.path.isfile(layout):
        verdict.item(f"{label} sign-off run", False, f"{layout} is missing")
        return None
    read = next((digest for name, digest in run.get("inputs", {}).items() if name.endswith(layout_name(layout))), "")
    current = sha256(layout)
    whole = run.get("verdict") not in (None, "PARTIAL", "ERROR")
    verdict.item(f"{label} sign-off run", whole and read == current,
                 f"{path}: verdict {run.get('verdict')}, layout {read[:12] or 'not listed'}, "
                 f"{layout} now {current[:12]}")
    return run.get("figures", {}) if whole and read == current else None


def layout_name(layout):
    # through the links that stand in for an ECO level's build folder, to the folder the sign-off read
    parts = os.path.realpath(layout).split(os.sep)
    return os.path.join(*parts[-2:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LABEL=FOLDER of the readback reports")
    parser.add_argument("--signoff", action="append", required=True, help="LABEL=report.json of the sign-off")
    parser.add_argument("--layout", action="append", required=True, help="LABEL=final.def that the sign-off read")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in args.signoff)
    layouts = dict(entry.split("=", 1) for entry in args.layout)
    verdict = Verdict(CHECK)
    for entry in args.level:
        label, folder = entry.split("=", 1)
        figures = signoff_figures(verdict, label, runs.get(label, ""), layouts.get(label, ""))
        for mode in args.mode:
            for corner in args.corner:
                name = f"{label} {mode} {corner}"
                stem = os.path.join(folder, f"sdc_{mode}_{corner}")
                try:
                    report = read_report(stem + ".txt")
                except ValueError as error:
                    verdict.item(name, False, f"{stem}.txt: {error}")
                    continue
                if report is None or report.get("corner") != corner or report.get("mode") != mode:
                    verdict.item(name, False, f"{stem}.txt is missing, did not reach its end or is of another mode")
                    continue
                messages = report["messages"]

                unmatched, patterns = report.get("unmatched", (-1, ""))
                clocks = report["clocks"]
                ideal = sorted(clock for clock, (_period, propagated) in clocks.items() if not propagated)
                periods = ", ".join(f"{clock} {period:.1f} ps" for clock, (period, _propagated) in sorted(clocks.items()))
                verdict.item(f"{name} read", unmatched == 0 and not messages and bool(clocks) and not ideal,
                             f"{os.path.basename(report['constraints'])}: {unmatched} patterns matching nothing "
                             f"{patterns}, {len(messages)} messages {messages[:2]}; clocks {periods}"
                             f"{'; ideal ' + ', '.join(ideal) if ideal else ''}")
                if mode == "func" and figures is not None:
                    wrong = [clock for clock, (period, _propagated) in clocks.items()
                             if f"period_{clock}_ns" not in figures
                             or abs(period - 1000 * figures[f"period_{clock}_ns"]) > 0.01]
                    verdict.item(f"{name} periods", not wrong,
                                 f"against the sign-off's {', '.join(f'{key} {value}' for key, value in figures.items() if key.startswith('period_') and key != 'period_ns')}"
                                 f"{'; differing ' + ', '.join(wrong) if wrong else ''}")

                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
                    found = report.get(side)
                    if figures is None or key not in figures or found is None:
                        verdict.item(f"{name} {side}", False,
                                     f"read back {'nothing' if found is None else f'{found[0]:.1f} ps'}; "
                                     f"no sign-off figure {key}")
                        continue
                    signed = 1000 * figures[key]
                    slack, endpoint = found
                    verdict.item(f"{name} {side}", -WORSE_PS <= slack - signed <= BETTER_PS,
                                 f"read back {slack:.1f} ps at {endpoint}, sign-off {signed:.1f} ps, "
                                 f"difference {slack - signed:+.1f} (allowed {-WORSE_PS:+.0f} to {BETTER_PS:+.0f})")
    verdict.finish()


if __name__ == "__main__":
    main()
