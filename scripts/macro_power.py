#!/usr/bin/env python3
"""Access duty of each memory macro in the workload, and the power it gives with gated macro clocks."""

import argparse
import csv
import os
import re
import sys
import tomllib
from collections import defaultdict

GATE_CELL = "ICGx8DC_ASAP7_75t_R"
GATE_LIBERTY = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
MACRO_LIBERTY = {
    "fakeram_256x128": "fakeram_256x128.lib",
    "fakeram7_256x32": "fakeram7_256x32.lib",
    "fakeram_32x46": "fakeram_32x46.lib",
}
MACRO_PINS = {"ce_in": "ce", "we_in": "we", "addr_in": "addr", "wd_in": "wd"}


def fail(message):
    sys.exit(f"macro_power: {message}")


# liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.args)]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            fail(f"expected one {kind} {name or ''} in {self.kind} {self.args}, found {len(found)}")
        return found[0]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_group(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(Group(name, args)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = args
            elif tokens[position] == ";":
                position += 1
            else:
                fail(f"unreadable liberty text near '{name} {tokens[position]}'")
        return group

    root = parse_group(Group("file", []))
    return root.one("library")


def cell_text(path, cell):
    # the standard-cell file is large: cut out the library header and the one cell before parsing
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} not in {path}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    header_end = text.find("  cell (")
    return text[:header_end] + text[start:index + 1] + "\n}\n"


def units(library):
    capacitance = library.attributes["capacitive_load_unit"]
    farads = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
    seconds = {"1ns": 1e-9, "1ps": 1e-12}[library.attributes["time_unit"]]
    leakage = {"1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12}[library.attributes["leakage_power_unit"]]
    volts = float(library.attributes["nom_voltage"])
    # internal energy is in capacitance units times volts squared, as the timer reads it
    return {"farads": farads, "seconds": seconds, "leakage": leakage, "volts": volts, "joules": farads}


def floats(values):
    return [[float(number) for number in row.split(",")] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    weight = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + weight * (values[upper] - values[lower])


def table_energy(table, slew, load):
    values = floats(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0][0]
    first = floats(table.attributes["index_1"])[0]
    if len(values) == 1:
        return interpolate(first, values[0], slew)
    second = floats(table.attributes["index_2"])[0]
    rows = [interpolate(second, row, load) for row in values]
    return interpolate(first, rows, slew)


def probability(expression, duty):
    # a sum of disjoint products of pins, each pin taken as independent
    total = 0.0
    for term in expression.replace(" ", "").split("+"):
        product = 1.0
        for literal in re.findall(r"!?\(?!?\w+\)?", term.strip("()")):
            name = literal.strip("()!")
            high = duty[name]
            product *= (1.0 - high) if literal.lstrip("(").startswith("!") else high
        total += product
    return total


def internal_power(pin_group, unit, density, duty, slew, load):
    # each group gives the mean of its rise and fall energy at every transition of its pin, weighted by its
    # condition, the way the timer counts it; a group of an output pin counts that pin's transitions
    total = 0.0
    for group in pin_group.find("internal_power"):
        condition = group.attributes.get("when")
        weight = probability(condition, duty) if condition else 1.0
        rise = table_energy(group.one("rise_power"), slew, load)
        fall = table_energy(group.one("fall_power"), slew, load)
        total += (rise + fall) / 2 * unit["joules"] * density * weight
    return total


# workload counts

ACCESS = re.compile(r"^ACCESS (\S+) macro=(\S+) (.*)$")
FIELDS = {"cycles", "enabled", "reads", "writes", "macro_edges", "test_cycles", "toggles_ce", "toggles_we",
          "toggles_addr", "toggles_wd", "toggles_rd"}
WINDOW = re.compile(r"^WINDOW \S+ cycles=(\d+) reset_cycles=(\d+) released_ns=([\d.]+) end_ns=([\d.]+)$")


def read_counts(path):
    macros, window, passed = [], None, False
    for line in open(path):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if line.startswith("ACCESS"):
            match = ACCESS.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            fields = dict(item.split("=") for item in match.group(3).split())
            if set(fields) != FIELDS or match.group(2) not in MACRO_LIBERTY:
                fail(f"unexpected fields or macro in {path}: {line}")
            instance = match.group(1).removeprefix("greenockite_tb.dut.").replace(".u_access_counter", ".u_macro")
            macros.append({"instance": instance, "macro": match.group(2), **{k: int(v) for k, v in fields.items()}})
        elif line.startswith("WINDOW"):
            match = WINDOW.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            window = {"cycles": int(match.group(1)), "reset_cycles": int(match.group(2)),
                      "released_ns": float(match.group(3)), "end_ns": float(match.group(4))}
    if not passed:
        fail(f"{path} has no BENCH PASS")
    if window is None or not macros:
        fail(f"{path} lacks the WINDOW line or ACCESS lines")
    for macro in macros:
        if macro["cycles"] != window["cycles"]:
            fail(f"{macro['instance']} counted {macro['cycles']} cycles, the core clock {window['cycles']}")
        if macro["test_cycles"]:
            fail(f"{macro['instance']} saw its gate's test enable asserted")
    return sorted(macros, key=lambda macro: natural(macro["instance"])), window


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# release reference

def read_reference(folder):
    instances = os.path.join(folder, "power", "instances.tsv")
    activity = os.path.join(folder, "activity", "activity.tcl")
    for path in (instances, activity):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    total, macros = 0.0, {}
    with open(instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            watts = float(row["total_w"])
            total += watts
            if row["cell"] in MACRO_LIBERTY:
                macros[row["instance"]] = {"cell": row["cell"], "total": watts,
                                           "switching": float(row["switching_w"])}
    read_toggles = defaultdict(float)
    pattern = re.compile(r'^set "::so::activity\((.+)\.rd_out\\\[\d+\\\]\)" \{(\S+) (\S+)\}')
    for line in open(activity):
        match = pattern.match(line)
        if match:
            read_toggles[match.group(1).replace("\\", "")] += float(match.group(2))
    for instance in macros:
        if read_toggles[instance] <= 0:
            fail(f"no read-data activity for {instance} in {activity}")
    return total, macros, read_toggles


# power

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the workload run's log with the ACCESS and WINDOW lines")
    parser.add_argument("reference", help="the release's sign-off folder (power/instances.tsv, activity/activity.tcl)")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--limits", default="signoff/greenockite.limits.toml")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0)
    parser.add_argument("--signal-slew-ps", type=float, default=20.0)
    parser.add_argument("--wire-ff", type=float, default=0.0, help="wire of each gated clock net")
    parser.add_argument("--release", default="release 1.1 (closing-5)")
    options = parser.parse_args()

    macros, window = read_counts(options.log)
    seconds = window["end_ns"] * 1e-9
    cycles = window["cycles"]
    reference_total, reference_macros, reference_read = read_reference(options.reference)
    missing = {macro["instance"] for macro in macros} ^ set(reference_macros)
    if missing:
        fail(f"instances differ between the run and the reference: {sorted(missing)}")

    gate_library = parse_liberty(cell_text(os.path.join(options.liberty, GATE_LIBERTY), GATE_CELL))
    gate_unit = units(gate_library)
    gate = gate_library.one("cell", GATE_CELL)
    gate_leakage = sum(float(group.attributes["value"]) for group in gate.find("leakage_power")
                       if "when" not in group.attributes) * gate_unit["leakage"]
    gate_clock_farads = float(gate.one("pin", "CLK").attributes["capacitance"]) * gate_unit["farads"]
    clock_slew = options.clock_slew_ps * 1e-12 / gate_unit["seconds"]
    signal_slew = options.signal_slew_ps * 1e-12 / gate_unit["seconds"]

    macro_libraries = {}
    for name, file in MACRO_LIBERTY.items():
        library = parse_liberty(open(os.path.join(options.liberty, file)).read())
        macro_libraries[name] = (library.one("cell", name), units(library))

    limits = tomllib.load(open(options.limits, "rb")).get("power", {}).get("macro_mw", {})

    rows = []
    for macro in macros:
        cell, unit = macro_libraries[macro["macro"]]
        volts = gate_unit["volts"]
        enabled = macro["enabled"]
        duty = enabled / cycles
        clock_density = 2 * enabled / seconds
        pin_duty = {"we_in": macro["writes"] / cycles, "ce_in": duty}
        clock_pin = cell.one("pin", "clk")
        macro_clock = internal_power(clock_pin, unit, clock_density, pin_duty, 0.0, 0.0)
        # the timer takes no internal power from a bus group, so address and write data stay out of the total
        macro_pins = macro_buses = 0.0
        for pin, key in MACRO_PINS.items():
            energy = internal_power((cell.find("pin", pin) or cell.find("bus", pin))[0], unit,
                                    macro[f"toggles_{key}"] / seconds, pin_duty, 0.0, 0.0)
            if cell.find("pin", pin):
                macro_pins += energy
            else:
                macro_buses += energy
        # read-data nets: the release's switching energy per toggle, at this run's toggles
        reference = reference_macros[macro["instance"]]
        read_energy = reference["switching"] / reference_read[macro["instance"]]
        macro_read = read_energy * macro["toggles_rd"] / seconds
        macro_leakage = float(cell.attributes["cell_leakage_power"]) * unit["leakage"]
        macro_farads = float(clock_pin.attributes["capacitance"]) * unit["farads"]

        load = macro_farads + options.wire_ff * 1e-15
        gate_duty = {"CLK": 0.5, "ENA": duty, "SE": 0.0, "GCLK": duty / 2}
        gate_density = {"CLK": 2 * cycles / seconds, "ENA": macro["toggles_ce"] / seconds, "SE": 0.0,
                        "GCLK": clock_density}
        gate_internal = 0.0
        for pin_name, density in gate_density.items():
            pin = gate.one("pin", pin_name)
            slew = clock_slew if pin_name in ("CLK", "GCLK") else signal_slew
            gate_internal += internal_power(pin, gate_unit, density, gate_duty, slew, load / gate_unit["farads"])
        gate_switching = 0.5 * load * volts ** 2 * clock_density
        # the free-running tree now drives the gate's clock pin in place of the macro's
        tree_change = 0.5 * (gate_clock_farads - macro_farads) * volts ** 2 * 2 * cycles / seconds

        rows.append({**macro, "duty": duty, "clock": macro_clock, "pins": macro_pins, "buses": macro_buses,
                     "read": macro_read,
                     "leakage": macro_leakage, "macro_total": macro_clock + macro_pins + macro_read + macro_leakage,
                     "gate": gate_internal + gate_switching + gate_leakage, "tree": tree_change,
                     "reference": reference["total"]})

    print(f"Generated by scripts/macro_power.py from {options.log} and {options.reference}; do not edit.")
    print()
    print(f"Window: the whole workload run, 0 to {window['end_ns']:.3f} ns, {cycles} core clock cycles "
          f"({window['reset_cycles']} of them in reset, released at {window['released_ns']:.3f} ns).")
    print()
    print("Access duty of each macro")
    print()
    print(f"{'instance':42} {'type':16} {'enabled':>8} {'reads':>7} {'writes':>7} {'duty %':>7}")
    for row in rows:
        print(f"{row['instance']:42} {row['macro']:16} {row['enabled']:>8} {row['reads']:>7} {row['writes']:>7} "
              f"{100 * row['duty']:>7.2f}")
    print()

    print("Power of each macro in mW (gated clocks)")
    print()
    print(f"{'instance':42} {'clock':>7} {'ce, we':>7} {'rd nets':>7} {'leak':>7} {'macro':>7} {'gate':>7} "
          f"{'release':>7} {'buses':>7}")
    for row in rows:
        print(f"{row['instance']:42} {1e3 * row['clock']:>7.3f} {1e3 * row['pins']:>7.3f} {1e3 * row['read']:>7.3f} "
              f"{1e3 * row['leakage']:>7.3f} {1e3 * row['macro_total']:>7.3f} {1e3 * row['gate']:>7.4f} "
              f"{1e3 * row['reference']:>7.3f} {1e3 * row['buses']:>7.3f}")
    print()
    print("macro is clock + ce, we + rd nets + leak. buses is the Liberty's energy on address and write data,")
    print("which the timer leaves out and the release's figures leave out too.")
    print()

    print("Power by macro type in mW")
    print()
    print(f"{'type':16} {'count':>5} {'mean duty %':>11} {'each':>7} {'total':>7} {'gates':>7} "
          f"{'release each':>12} {'release total':>13} {'basis each':>10}")
    by_type = defaultdict(list)
    for row in rows:
        by_type[row["macro"]].append(row)
    for name in MACRO_LIBERTY:
        group = by_type[name]
        if not group:
            continue
        count = len(group)
        total = sum(row["macro_total"] for row in group)
        reference = sum(row["reference"] for row in group)
        basis = limits.get(name)
        print(f"{name:16} {count:>5} {100 * sum(row['duty'] for row in group) / count:>11.2f} "
              f"{1e3 * total / count:>7.3f} {1e3 * total:>7.2f} {1e3 * sum(row['gate'] for row in group):>7.3f} "
              f"{1e3 * reference / count:>12.3f} {1e3 * reference:>13.2f} "
              f"{'unset' if basis is None else f'{basis:.1f}':>10}")
    print()

    macro_total = sum(row["macro_total"] for row in rows)
    gate_total = sum(row["gate"] for row in rows)
    tree_total = sum(row["tree"] for row in rows)
    reference_macro = sum(row["reference"] for row in rows)
    other = reference_total - reference_macro
    expected = other + macro_total + gate_total + tree_total
    basis = sum(limits.get(row["macro"], 0.0) for row in rows) * 1e-3
    print("Block power in mW")
    print()
    print(f"{options.release + ', all but the macros':52} {1e3 * other:>8.2f}")
    print(f"{'macros, gated clocks':52} {1e3 * macro_total:>8.2f}")
    print(f"{'macro clock gates (internal, gated net, leakage)':52} {1e3 * gate_total:>8.2f}")
    print(f"{'free-running tree, gate clock pin for macro pin':52} {1e3 * tree_total:>8.2f}")
    print(f"{'expected workload power':52} {1e3 * expected:>8.2f}")
    print(f"{options.release + ', measured':52} {1e3 * reference_total:>8.2f}")
    buses = sum(row["buses"] for row in rows)
    print(f"{'expected, with the address and write data pins':52} {1e3 * (expected + buses):>8.2f}")
    if basis:
        print(f"{'expected, with macro_mw of the limits on each macro':52} {1e3 * (expected + basis):>8.2f}")


if __name__ == "__main__":
    main()
