#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import sys
import tomllib

ZERO = ("FILLER", "TAP", "DECAP", "FILL")
# the sign-off's figures of the workload power, in mW
FIGURES = [("macros", "macro_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("of which leakage", "leakage_power_mw"),
           ("total", "power_mw")]


def unit(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "(no unit in the name)"


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} is missing")
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    need = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not need <= set(rows[0]):
        sys.exit(f"error: {path} has no rows or lacks a column of {sorted(need)}")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} is missing")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    missing = [key for _, key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        sys.exit(f"error: {path} lacks the figures {', '.join(missing)}")
    return figures


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def summary(instances):
    """Power by unit and by macro type from a power report, in mW, without the basis."""
    by_unit = {}
    macros = {}
    total = 0.0
    for row in read(instances):
        if row["cell"].startswith(ZERO):
            continue
        power = float(row["total_w"]) * 1e3
        total += power
        if row["cell"].startswith("fakeram"):
            macros.setdefault(row["cell"], []).append(power)
        entry = by_unit.setdefault(unit(row["instance"]), [0, 0.0])
        entry[0] += 1
        entry[1] += power
    return by_unit, macros, total


def read_basis(path):
    """The specification's power basis of each macro in mW, from the [power] table of a limits file."""
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    basis = limits.get("power", {}).get("macro_mw")
    if not basis:
        sys.exit(f"error: {path} gives no [power] macro_mw")
    return basis


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run that wrote the report")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", required=True, help="limits file whose [power] macro_mw the run added")
    parser.add_argument("--before-run", help="name of an earlier release's run")
    parser.add_argument("--before-report", help="report.json of that run")
    parser.add_argument("--before-instances", help="power/instances.tsv of that run")
    parser.add_argument("--before-limits", help="limits file of that run, if its sign-off added a basis")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    before = args.before_run is not None
    if before and not (args.before_report and args.before_instances):
        sys.exit("error: --before-run needs --before-report and --before-instances")

    figures = read_figures(args.report)
    by_unit, macros, total = summary(args.instances)
    macro_basis = read_basis(args.limits)
    basis = sum(macro_basis.get(cell, 0.0) * len(powers) for cell, powers in macros.items())
    if abs(total + basis - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"error: the instances sum to {total:.2f} mW and the basis to {basis:.2f} mW, "
                 f"the report gives {figures['power_mw']:.2f} mW")
    if before:
        old_figures = read_figures(args.before_report)
        old_unit, old_macros, old_total = summary(args.before_instances)
        old_macro_basis = read_basis(args.before_limits) if args.before_limits else {}
        old_basis = sum(old_macro_basis.get(cell, 0.0) * len(powers) for cell, powers in old_macros.items())
        if abs(old_total + old_basis - old_figures["power_mw"]) > 0.01 * old_figures["power_mw"]:
            sys.exit(f"error: {args.before_instances} sums to {old_total:.2f} mW and its basis to {old_basis:.2f} mW, "
                     f"its report gives {old_figures['power_mw']:.2f} mW")
    digest = hashlib.sha256(open(args.instances, "rb").read()).hexdigest()[:12]

    source = f"run {args.run} (instances.tsv {digest})"
    if before:
        source += f" and of run {args.before_run}"
    lines = [f".. generated by scripts/power_table.py from the power report of {source}; do not edit", ""]
    heading = [f"{args.run}, without basis"] + ([f"{args.before_run}, without basis"] if before else [])

    # the sign-off adds the basis to every macro's own power; its other kinds are the workload's own
    kinds = []
    for name, key in FIGURES:
        own = figures[key] - (basis if key in ("macro_power_mw", "power_mw") else 0.0)
        row = [name, f"{figures[key]:.2f}", f"{own:.2f}"]
        if before:
            row.append(f"{old_figures[key] - (old_basis if key in ('macro_power_mw', 'power_mw') else 0.0):.2f}")
        kinds.append(row)
    lines += table(f"Power of {args.level} by kind", ["Kind", f"{args.run}, sign-off with basis"] + heading, kinds)
    lines.append(f"The sign-off's figures hold the specification's basis of {basis:.2f} mW on the macros; "
                 "the workload's own power is without it.")
    lines.append("")

    units = sorted(by_unit.items(), key=lambda item: -item[1][1])
    names = [name for name, _ in units] + ([name for name in old_unit if name not in by_unit] if before else [])
    rows = []
    for name in names:
        count, power = by_unit.get(name, (0, 0.0))
        row = [name if name.startswith("(") else f"``{name}``", count, f"{power:.2f}"]
        if before:
            row.append(f"{old_unit.get(name, (0, 0.0))[1]:.2f}")
        rows.append(row)
    lines += table(f"Power of {args.level} by unit, without basis", ["Unit", "Cells"] + heading, rows)

    rows = []
    for cell, powers in sorted(macros.items()):
        row = [f"``{cell}``", len(powers), f"{min(powers):.2f}", f"{max(powers):.2f}", f"{sum(powers):.2f}",
               f"{macro_basis.get(cell, 0.0):.2f}", f"{sum(powers) + macro_basis.get(cell, 0.0) * len(powers):.2f}"]
        if before:
            row.append(f"{sum(old_macros.get(cell, [])):.2f}")
        rows.append(row)
    lines += table(f"Macro power of {args.level}", ["Macro", "Count", "Least mW", "Most mW", "Total mW", "Basis mW",
                                                    "Total with basis mW"] + ([f"{args.before_run} total mW"] if before else []),
                   rows)
    lines.append("Least, most and total are the macros' own power, without the basis.")
    lines.append("")
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.output}: {figures['power_mw']:.2f} mW with the basis of {basis:.2f} mW, instances {total:.2f} mW")


if __name__ == "__main__":
    main()
