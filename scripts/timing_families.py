#!/usr/bin/env python3
"""Sort the failing setup endpoints of a summary timing report by family of start and end register groups."""
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(\S+) \(([^()]*)\)\s+(\S+) \(([^()]*)\)\s+(-?\d+(?:\.\d+)?)$")
INDEX = re.compile(r"\\?\[\d+\\?\]")
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")


def group(pin, kind):
    if kind in ("input", "output"):
        return INDEX.sub("", pin) + f" ({kind})"
    instance, _, pin_name = pin.rpartition("/")
    instance = CELL_SUFFIX.sub("", instance)
    instance = re.sub(r"\\?\[\d+\\?\]$", "", instance)
    instance = INDEX.sub("[*]", instance)
    pin_name = INDEX.sub("", pin_name)
    if pin_name in ("D", "QN", "Q", "CLK"):
        return instance
    return f"{instance}/{pin_name}"


def read(path):
    rows = []
    header = False
    with open(path) as report:
        for number, text in enumerate(report, 1):
            text = text.rstrip("\n")
            if not text.strip() or set(text.strip()) == {"-"}:
                continue
            if text.split() == ["Startpoint", "Endpoint", "Slack"]:
                header = True
                continue
            if text.startswith(("worst slack", "tns ", "No paths found")):
                continue
            match = LINE.match(text.strip())
            if not match or not header:
                sys.exit(f"{path}:{number}: line not understood: {text}")
            start, start_kind, end, end_kind, slack = match.groups()
            rows.append((group(start, start_kind), group(end, end_kind), end, float(slack)))
    if not header and rows == []:
        with open(path) as report:
            if "No paths found" not in report.read():
                sys.exit(f"{path}: no summary table")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    rows = read(arguments.report)
    families = defaultdict(lambda: [float("inf"), set()])
    for start, end, endpoint, slack in rows:
        family = families[(start, end)]
        family[0] = min(family[0], slack)
        family[1].add(endpoint)

    endpoints = {endpoint for _, _, endpoint, _ in rows}
    if not rows:
        print(f"{arguments.title}: no endpoint")
        return
    worst = min(slack for *_, slack in rows)
    print(f"{arguments.title}: {len(endpoints)} endpoints in {len(families)} families, worst {worst:.1f} ps")
    print(f"{'worst ps':>9} {'endpoints':>9}  start group -> end group")
    for (start, end), (slack, ends) in sorted(families.items(), key=lambda item: item[1][0]):
        print(f"{slack:9.1f} {len(ends):9d}  {start} -> {end}")


if __name__ == "__main__":
    main()
