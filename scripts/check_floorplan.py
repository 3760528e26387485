#!/usr/bin/env python3

import argparse
import re
import sys

import flow_settings
from check_support import SPARE_PREFIX, is_spare, used_spares
from outline import netlist_masters

# targets of the specification
UTILIZATION = {"a": 0.51, "b": 0.56}
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.4
MACRO_HALO = 2.0
PIN_CHANNEL = (8.0, 12.0)
CLOCK_PIN_X = 145.0
CLOCK_PIN_REACH = 5.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SCAN_CHAINS = {index: "clk" for index in range(7)} | {7: "hclk"}
SLVT_SHARE = 0.25
TRACK_ROWS = 8
MACRO_COUNT = 24
ROW_MACROS = 12
EDGES = [
    ("west", r"tone_.*"),
    ("north", r"ahb_.*|irq"),
    ("east", r"report_.*|scan_.*|test_mode"),
    ("south", r"clk|rst_n|hclk|hrst_n"),
]
CLOCK_PINS = {"clk", "rst_n", "hclk", "hrst_n"}
NORTH_ROW = [r"u_tone_buffer\.g_bank\[(8|9|1[0-5])\]\..*", r"u_ifft\.u_work[01]\..*", r"u_ifft\.u_twiddle\..*",
             r"u_sequencer\.u_table\..*"]
SOUTH_ROW = [r"u_tone_buffer\.g_bank\[[0-7]\]\..*", r"u_descrambler\.g_lane\[\d+\]\.u_sine\..*",
             r"u_search\.u_profile[01]\..*"]
# pins of the macros lie on their west edge as drawn; in these orientations they face east
PINS_EAST = {"FN", "S"}
UPRIGHT = {"N", "FN"}
FLIPPED = {"FS", "S"}


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {text}")
        if not good:
            self.failed += 1


def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                    cells[words[1]] = macro
                elif macro is None and words[0] == "SITE" and len(words) == 2:
                    sites[words[1]] = None
                    site = words[1]
                elif macro is None and words[0] == "SIZE" and sites:
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                    pin = None
    return cells, sites


def statements(path):
    with open(path) as source:
        text = source.read()
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    for words in statements(path):
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "DIEAREA":
                layout["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            continue
        if words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["x"] = float(words[index + 2])
                    component["y"] = float(words[index + 3])
                    component["orient"] = words[index + 5]
            layout["components"][name] = component
        elif section == "PINS":
            pin = {"net": None, "shapes": [], "direction": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["shapes"].append([words[index + 1]] + [float(words[index + k]) for k in (3, 4, 7, 8)])
                elif word in ("PLACED", "FIXED"):
                    pin["shapes"][-1] += [float(words[index + 2]), float(words[index + 3]), words[index + 5]]
            layout["pins"][name] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            layout["nets"][name] = connections
    scale = layout["units"]
    layout["die"] = [value / scale for value in layout["die"]]
    for component in layout["components"].values():
        if "x" in component:
            component["x"] /= scale
            component["y"] /= scale
    return layout


def box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_place(pin, scale):
    layer, x1, y1, x2, y2, x, y, orient = pin["shapes"][0]
    return layer, x / scale, y / scale


def pin_rectangles(pin):
    """Every shape of a pin as (layer, x1, y1, x2, y2) in the layout's database units; the placement that
    closes a port applies to each shape of that port."""
    turns = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
    rectangles = []
    pending = []
    for shape in pin["shapes"]:
        pending.append(shape)
        if len(shape) < 8:
            continue
        _layer, _x1, _y1, _x2, _y2, x, y, orient = shape
        a, b, c, d = turns[orient]
        for layer, x1, y1, x2, y2 in (item[:5] for item in pending):
            corners = [(x + a * u + b * v, y + c * u + d * v) for u, v in ((x1, y1), (x2, y2))]
            xs = sorted(round(point[0]) for point in corners)
            ys = sorted(round(point[1]) for point in corners)
            rectangles.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pending = []
    if pending:
        raise ValueError(f"pin {pin['net']} has shapes without a placement")
    return rectangles


def edge_of(x, y, die):
    if abs(x - die[0]) < 1.0:
        return "west"
    if abs(x - die[2]) < 1.0:
        return "east"
    if abs(y - die[1]) < 1.0:
        return "south"
    if abs(y - die[3]) < 1.0:
        return "north"
    return "inside"


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


class Netlist:
    """Connectivity of a placed layout, for tracing chains, clocks and data cones."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.pins_of = {}
        self.driver = {}
        self.port_of_net = {}
        for net, connections in layout["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_of_net.setdefault(net, []).append(pin)
                    continue
                self.pins_of.setdefault(component, {})[pin] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
        self.loads = {}
        for net, connections in layout["nets"].items():
            self.loads[net] = [(c, p) for c, p in connections if c != "PIN" and self.direction(c, p) == "INPUT"]

    def master(self, component):
        return self.layout["components"][component]["master"]

    def direction(self, component, pin):
        master = self.cells.get(self.master(component))
        if master is None or pin not in master["pins"]:
            return ""
        return master["pins"][pin]["direction"]

    def signal_inputs(self, component):
        pins = self.cells[self.master(component)]["pins"]
        return [pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]

    def is_passing(self, component):
        # buffers and inverters, which a chain or a clock may pass
        return re.match(r"(BUF|INV|HB|CKINV)", self.master(component)) is not None

    def is_register(self, component):
        master = self.master(component)
        return re.match(r"(S?DF|DFF|ASYNC)", master) is not None or self.cells[master]["class"].startswith("BLOCK")

    def clock_port(self, component):
        pin = "clk" if self.cells[self.master(component)]["class"].startswith("BLOCK") else "CLK"
        net = self.pins_of.get(component, {}).get(pin)
        for _ in range(64):
            if net is None:
                return None
            if net in self.port_of_net:
                return self.port_of_net[net][0]
            if net not in self.driver:
                return None
            source, _pin = self.driver[net]
            pins = self.pins_of.get(source, {})
            net = pins.get("CLK", pins.get("A"))
        return None

    def forward(self, net):
        """Loads of a net, seen through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_of_net.get(current, []):
                found.append(("PIN", port))
            for component, pin in self.loads.get(current, []):
                if self.is_passing(component):
                    for out_pin, out_net in self.pins_of[component].items():
                        if self.direction(component, out_pin) == "OUTPUT":
                            pending.append(out_net)
                else:
                    found.append((component, pin))
        return found

    def unfit_end(self, component, domain):
        nets = [self.pins_of[component].get("D")]
        for _ in range(4):
            following = []
            for net in nets:
                if net is None or net not in self.driver:
                    continue
                source, _pin = self.driver[net]
                if self.is_register(source):
                    if self.clock_port(source) != domain:
                        return True
                    if not self.master(source).startswith("SDF") and not self.cells[self.master(source)]["class"].startswith("BLOCK"):
                        return True
                    continue
                following += [self.pins_of[source].get(pin) for pin in self.signal_inputs(source)]
            nets = following
        return False


def check_level(verdict, label, revision, layout, cells, sites, settings, scan_area):
    die = layout["die"]
    margin = flow_settings.number(settings, "core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    site_width, row_height = sites[settings["site"]]
    components = layout["components"]

    macros = {name: c for name, c in components.items() if cells[c["master"]]["class"].startswith("BLOCK")}
    macro_area = sum((box(c, cells)[2] - box(c, cells)[0]) * (box(c, cells)[3] - box(c, cells)[1]) for c in macros.values())
    utilization = (scan_area + macro_area) / core_area
    target = UTILIZATION[revision]
    verdict.item(f"{label} utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.2f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
                 f"(scan-inserted cells {scan_area:.1f} um2, macros {macro_area:.1f} um2; target {100 * target:.0f}%)")
    placed = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in components.values())
    print(f"      {label}: {len(components)} instances placed, {100 * placed / core_area:.2f}% of the core with taps and repair buffers")

    unplaced = [name for name, c in components.items() if c["status"] not in ("PLACED", "FIXED")]
    verdict.item(f"{label} placed", components and not unplaced,
                 f"{len(components)} instances, {len(unplaced)} unplaced {unplaced[:3]}")

    # macros: inside the core, on the placement grid, apart, in their rows and orientations
    faults = []
    boxes = {name: box(c, cells) for name, c in macros.items()}
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 < core[0] - 1e-6 or y1 < core[1] - 1e-6 or x2 > core[2] + 1e-6 or y2 > core[3] + 1e-6:
            faults.append(f"{name} outside the core")
        if abs(round((x1 - core[0]) / site_width) * site_width - (x1 - core[0])) > 1e-3 or \
                abs(round((y1 - core[1]) / row_height) * row_height - (y1 - core[1])) > 1e-3:
            faults.append(f"{name} off the placement grid")
        if macros[name]["status"] != "FIXED":
            faults.append(f"{name} not fixed")
        for other, (u1, v1, u2, v2) in boxes.items():
            if other < name and x1 < u2 and u1 < x2 and y1 < v2 and v1 < y2:
                faults.append(f"{name} overlaps {other}")
    if len(macros) != MACRO_COUNT:
        faults.append(f"{len(macros)} macros, not {MACRO_COUNT}")
    verdict.item(f"{label} macros legal", not faults, f"{len(macros)} macros; " + ("; ".join(faults[:4]) or "inside the core, on the grid, apart"))

    faults = []
    rows = {"north": [], "south": []}
    for name, (x1, y1, x2, y2) in sorted(boxes.items(), key=lambda item: item[1][0]):
        orient = macros[name]["orient"]
        if any(re.fullmatch(pattern, name) for pattern in NORTH_ROW):
            side, allowed = "north", UPRIGHT
        elif any(re.fullmatch(pattern, name) for pattern in SOUTH_ROW):
            side, allowed = "south", FLIPPED
        else:
            faults.append(f"{name} belongs to no row")
            continue
        rows[side].append(name)
        if orient not in allowed:
            faults.append(f"{name} is {orient} in the {side} row")
        # a macro moves inwards by whole rows until its M4 pins are on the tracks, at most 8 rows
        # (2.16 um, where the row and track grids meet again)
        reach = TRACK_ROWS * row_height
        touches = core[3] - y2 < reach if side == "north" else y1 - core[1] < reach
        stacked = side == "south" and any(
            abs(boxes[o][0] - x1) < 1e-3 and -1e-3 < y1 - boxes[o][3] < reach for o in boxes if o != name)
        if not touches and not stacked:
            faults.append(f"{name} does not stand at the {side} core edge")
    for side, names in rows.items():
        if len(names) != ROW_MACROS:
            faults.append(f"{len(names)} macros in the {side} row, not {ROW_MACROS}")
    verdict.item(f"{label} macro rows and orientation", not faults,
                 f"north {len(rows['north'])} upright or mirrored in x, south {len(rows['south'])} flipped; " + ("; ".join(faults[:4]) or "read data faces the band"))

    # every pin edge looks into a channel; facing edges share one of about 10 um
    faults = []
    channels = []
    for side, names in rows.items():
        for name in names:
            x1, y1, x2, y2 = boxes[name]
            east = macros[name]["orient"] in PINS_EAST
            ahead = [o for o in names if o != name and boxes[o][1] < y2 and y1 < boxes[o][3]
                     and ((boxes[o][0] >= x2 - 1e-6) if east else (boxes[o][2] <= x1 + 1e-6))]
            if not ahead:
                continue
            neighbour = min(ahead, key=lambda o: boxes[o][0] - x2 if east else x1 - boxes[o][2])
            gap = boxes[neighbour][0] - x2 if east else x1 - boxes[neighbour][2]
            facing = (macros[neighbour]["orient"] in PINS_EAST) != east
            if gap < PIN_CHANNEL[0] or (facing and gap > PIN_CHANNEL[1]):
                faults.append(f"{name} has {gap:.2f} um before {neighbour}")
            if facing and east:
                channels.append(gap)
    verdict.item(f"{label} pin channels", not faults,
                 f"{len(channels)} shared channels of {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um; " + ("; ".join(faults[:4]) or "every pin edge is open"))

    # keep-outs: no cell within the halo of a macro
    inside = []
    for name, component in components.items():
        if name in macros or "x" not in component:
            continue
        x1, y1, x2, y2 = box(component, cells)
        for macro, (u1, v1, u2, v2) in boxes.items():
            if x1 < u2 + MACRO_HALO - 1e-6 and u1 - MACRO_HALO + 1e-6 < x2 and y1 < v2 + MACRO_HALO - 1e-6 and v1 - MACRO_HALO + 1e-6 < y2:
                inside.append(f"{name} at {macro}")
                break
    verdict.item(f"{label} keep-outs", not inside, f"{len(inside)} cells within {MACRO_HALO} um of a macro {inside[:3]}")

    # threshold flavours
    standard = [c["master"] for c in components.values() if not cells[c["master"]]["class"].startswith(("BLOCK", "CORE WELLTAP"))]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    verdict.item(f"{label} SLVT share", standard and slvt <= SLVT_SHARE * len(standard),
                 f"{slvt} of {len(standard)} cells, {100.0 * slvt / max(1, len(standard)):.1f}% (at most {100 * SLVT_SHARE:.0f}%)")
    return core


def check_pins(verdict, first, second, cells):
    scale = first["units"]
    places = {}
    for label, layout in (("first", first), ("second", second)):
        die = layout["die"]
        faults = []
        places[label] = {}
        for name, pin in layout["pins"].items():
            if pin["net"] in ("VDD", "VSS"):
                continue
            layer, x, y = pin_place(pin, scale)
            edge = edge_of(x, y, die)
            expected = next((side for side, pattern in EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
            places[label][name] = (edge, layer, x, y)
            if edge != expected:
                faults.append(f"{name} on the {edge} edge, not {expected}")
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                faults.append(f"{name} on {layer}")
            if name in CLOCK_PINS and (layer != "M7" or abs(x - CLOCK_PIN_X) > CLOCK_PIN_REACH):
                faults.append(f"{name} on {layer} at x = {x:.2f} um")
        verdict.item(f"{label} pin sides", not faults,
                     f"{len(places[label])} signal pins; " + ("; ".join(faults[:4]) or "west tone, north AHB, east report and scan, south clocks and resets on M7 near x = 145 um"))

    width = second["die"][2]
    faults = []
    for name, (edge, layer, x, y) in places["first"].items():
        other = places["second"].get(name)
        if other is None:
            faults.append(f"{name} missing in the second revision")
            continue
        if edge in ("west", "north", "south"):
            if (other[1], round(other[2], 3), round(other[3], 3)) != (layer, round(x, 3), round(y, 3)):
                faults.append(f"{name} moved")
            if x > width:
                faults.append(f"{name} lies outside the second revision")
    east = {label: [name for name, place in sorted(places[label].items(), key=lambda item: item[1][3]) if place[0] == "east"]
            for label in places}
    if east["first"] != east["second"]:
        faults.append("east pins change order")
    verdict.item("pins between revisions", not faults,
                 "; ".join(faults[:4]) or f"north, south and west pins keep their coordinates within {width:.3f} um, "
                                          f"{len(east['first'])} east pins keep their order")


def check_outlines(verdict, first, second, core_first, core_second):
    width_first = core_first[2] - core_first[0]
    height_first = core_first[3] - core_first[1]
    width_second = core_second[2] - core_second[0]
    height_second = core_second[3] - core_second[1]
    verdict.item("first outline", abs(width_first / height_first - ASPECT_RATIO) < 0.01,
                 f"core {width_first:.3f} x {height_first:.3f} um, {width_first / height_first:.3f}:1 (target {ASPECT_RATIO}:1)")
    same = abs(height_first - height_second) < 1e-3 and first["die"][:2] == second["die"][:2] and width_second < width_first
    verdict.item("second outline", same, f"core {width_second:.3f} x {height_second:.3f} um, an east strip of "
                                         f"{width_first - width_second:.3f} um removed at the same height")


def spare_use(layout, cells):
    def kind(master, pin):
        data = cells.get(master, {}).get("pins", {}).get(pin)
        if data is None:
            return None
        if data["use"] == "CLOCK":
            return "clock"
        return {"INPUT": "input", "OUTPUT": "output"}.get(data["direction"])

    instances = {name: (component["master"], {}) for name, component in layout["components"].items()}
    ports = set()
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                ports.add(net)
            elif component in instances:
                instances[component][1][pin] = net
    return used_spares(instances, kind, ports)


def check_chains(verdict, label, layout, cells):
    netlist = Netlist(layout, cells)
    used = spare_use(layout, cells)
    scan = {name for name, c in layout["components"].items() if c["master"].startswith("SDF")}
    flops = {name for name in scan if not is_spare(name) or name in used}
    spares = len(scan - flops)
    chained = set()
    faults = []
    report = []
    for index, domain in SCAN_CHAINS.items():
        port_net = layout["pins"].get(f"scan_in[{index}]", {}).get("net")
        if port_net is None:
            faults.append(f"scan_in[{index}] has no net")
            continue
        members = []
        net = port_net
        end = None
        while True:
            loads = netlist.forward(net)
            following = [(c, p) for c, p in loads if p == "SI" and c in flops]
            ports = [p for c, p in loads if c == "PIN" and p.startswith("scan_out")]
            if len(following) == 1 and following[0][0] not in chained:
                flop = following[0][0]
                members.append(flop)
                chained.add(flop)
                net = netlist.pins_of[flop].get("QN")
                if net is None:
                    faults.append(f"chain {index}: {flop} has no output net")
                    break
                continue
            if len(following) > 1:
                faults.append(f"chain {index} forks after {members[-1] if members else 'scan_in'}")
            end = ports[0] if ports else None
            break
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        domains = {netlist.clock_port(flop) for flop in members}
        if domains != {domain}:
            faults.append(f"chain {index} runs on {sorted(d or '?' for d in domains)}, not {domain}")
        if members and netlist.unfit_end(members[-1], domain):
            faults.append(f"chain {index} ends on {members[-1]}, which takes another clock's data or a reset stage")
        report.append(f"{index}:{domain}:{len(members)}")
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[:2]}")
    verdict.item(f"{label} scan chains", not faults and len(report) == len(SCAN_CHAINS),
                 f"{len(report)} chains ({' '.join(report)}), {len(chained)} of {len(flops)} scan flip-flops "
                 f"({len(flops & used)} used spares), {spares} unused spare flip-flops left out; " + ("; ".join(faults[:4]) or "each on one clock, from scan_in to scan_out of its number"))


def check_layers(verdict, settings, first):
    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    tops = [layer_number(text.split("-")[-1]) for text in (signal, clock)]
    verdict.item("routing layers", all(0 < top <= TOP_SIGNAL_LAYER for top in tops),
                 f"signals {signal}, clock {clock}, at most M{TOP_SIGNAL_LAYER}")
    faults = []
    for net in ("VDD", "VSS"):
        layers = {shape[0] for pin in first["pins"].values() if pin["net"] == net for shape in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            faults.append(f"{net} pins on {sorted(layers)}")
    verdict.item("supply pins", not faults, "; ".join(faults) or "VDD and VSS straps on M8 and M9 are the block's supply pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--first", required=True, help="placed DEF of the first revision")
    parser.add_argument("--second", required=True, help="placed DEF of the second revision")
    parser.add_argument("--netlist", required=True, help="the scan-inserted netlist of both revisions")
    args = parser.parse_args()

    settings = flow_settings.read(args.settings)
    cells, sites = read_lef(args.lef)
    macro_masters = flow_settings.tcl_words(settings["macro_masters"])
    masters = netlist_masters(args.netlist, "greenockite")
    scan_area = sum(count * cells[master]["size"][0] * cells[master]["size"][1]
                    for master, count in masters.items() if master not in macro_masters)

    verdict = Verdict()
    first = read_def(args.first)
    second = read_def(args.second)
    core_first = check_level(verdict, "first", "a", first, cells, sites, settings, scan_area)
    core_second = check_level(verdict, "second", "b", second, cells, sites, settings, scan_area)
    check_outlines(verdict, first, second, core_first, core_second)
    check_pins(verdict, first, second, cells)
    check_chains(verdict, "first", first, cells)
    check_chains(verdict, "second", second, cells)
    check_layers(verdict, settings, first)
    verdict.item("spare prefix", settings.get("spare_prefix") == SPARE_PREFIX,
                 f"the flow names its spare cells {settings.get('spare_prefix')!r}, the checks leave out {SPARE_PREFIX!r}")

    if verdict.failed:
        print(f"floorplan check: {verdict.failed} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
