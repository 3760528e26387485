#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# cells that are never drawn
PHYSICAL_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")

# cells the flow inserted after synthesis: clock tree, repair and port buffers
INSERTED = re.compile(r"(clkbuf|clkload|hold|rebuffer|input|output|load_slew|macro_clock_|macro_feed_|useful_skew|split|wire)\d")

# pins that join units without belonging to them
SHARED_PINS = {"CLK", "GCLK", "SI", "SE"}
WIDE_NET = 24
SMALL_UNIT = 50

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#6b8e23", "#b03060", "#4682b4", "#daa520", "#5f9ea0"]
INSERTED_COLOUR = "#b4b4b4"
SPARE_COLOUR = "#e00000"
SPARE_MARGIN = 1.5

PIN_GROUPS = [
    ("tone", r"tone_.*", "#1f3a93"),
    ("ahb, irq", r"ahb_.*|irq", "#b8860b"),
    ("report", r"report_.*", "#008b8b"),
    ("scan, test", r"scan_.*|test_mode", "#8b008b"),
    ("clocks, resets", r"clk|hclk|rst_n|hrst_n", "#c00000"),
]
PIN_TICK = 4.0

MACRO_LABELS = [
    (r"u_tone_buffer\.g_bank\[(\d+)\]\..*", "tone buffer {0}"),
    (r"u_ifft\.u_work(\d+)\..*", "ifft work {0}"),
    (r"u_ifft\.u_twiddle\..*", "ifft twiddle"),
    (r"u_search\.u_profile(\d+)\..*", "search profile {0}"),
    (r"u_descrambler\.g_lane\[(\d+)\]\.u_sine\..*", "sine {0}"),
    (r"u_sequencer\.u_table\..*", "table"),
]


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, with_nets=False):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = 1.0 / float(words[3])
                elif words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue

            if section == "NETS":
                # connections come before the first '+'; the routing after it is skipped
                if words[0] == "-":
                    design["nets"].append([])
                    collecting = True
                    words = words[2:]
                if collecting:
                    head = line.split("+")[0].split(";")[0]
                    design["nets"][-1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in line or ";" in line:
                        collecting = False
                continue

            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
                if place is not None:
                    design["components"].append((unescape(statement[1]), statement[2], float(statement[place + 2]),
                                                 float(statement[place + 3]), statement[place + 5]))
            elif section == "PINS":
                name = unescape(statement[1])
                special = "SPECIAL" in statement or "POWER" in statement or "GROUND" in statement
                place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
                if not special and place is not None:
                    design["pins"].append((name, float(statement[place + 2]), float(statement[place + 3])))
            statement = []
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"error: {path} has no {key.upper()} line")
    return design


def placed_box(design, component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x *= design["dbu"]
    y *= design["dbu"]
    return (x, y, x + width, y + height)


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.fullmatch(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.removesuffix(".u_macro")


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    if "$" in name:
        return "top"
    return None


def unit_label(unit):
    return unit.removeprefix("u_").replace("_", " ")


# a text chunk after the header names the generator and its input
def add_comment(path, comment):
    with open(path, "rb") as picture:
        data = picture.read()
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def tint(colour, share):
    red, green, blue = (int(colour[i:i + 2], 16) for i in (1, 3, 5))
    return "#" + "".join(f"{round(part + (255 - part) * share):02x}" for part in (red, green, blue))


# anonymous cells take the majority unit of their nets, spreading out from the named cells ring by ring
def infer_units(cells, nets):
    units = {name: unit_of(name) for name in cells}
    members = defaultdict(list)
    for index, net in enumerate(nets):
        pins = [(instance, pin) for instance, pin in net if instance != "PIN"]
        if len(pins) > WIDE_NET:
            continue
        for instance, pin in pins:
            name = unescape(instance)
            if pin not in SHARED_PINS and name in units:
                members[name].append(index)
    nets_cells = defaultdict(list)
    for name, indices in members.items():
        for index in indices:
            nets_cells[index].append(name)

    open_cells = {name for name, unit in units.items() if unit is None}
    while open_cells:
        votes = {}
        for name in open_cells:
            count = Counter()
            for index in members.get(name, ()):
                for other in nets_cells[index]:
                    if units[other] is not None:
                        count[units[other]] += 1
            if count:
                votes[name] = count.most_common(1)[0][0]
        if not votes:
            break
        units.update(votes)
        open_cells -= votes.keys()
    return units


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def style(self, key, fill, frame=None, hollow=False, line=1):
        if key not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.layers[key] = index
            self.styles.append((index, fill, frame or fill, hollow, line))
        return self.layers[key]

    def box(self, key, box):
        self.top.shapes(self.layers[key]).insert(db.DBox(*box))

    def text(self, key, string, x, y, size, vertical=False, align="left"):
        region = self.font.text(string.upper(), self.layout.dbu, size)
        bounds = region.bbox()
        shift = {"left": -bounds.left, "centre": -bounds.center().x, "right": -bounds.right}[align]
        region.move(shift, -bounds.center().y)
        if vertical:
            region.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
        region.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        self.top.shapes(self.layers[key]).insert(region)

    def text_width(self, string, size):
        return self.font.text(string.upper(), self.layout.dbu, size).bbox().width() * self.layout.dbu

    def render(self, path, frame, width, comment):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        # the first properties in the list are drawn on top
        for index, fill, frame_colour, hollow, line in reversed(self.styles):
            properties = lay.LayerProperties()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame_colour[1:], 16)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = db.DBox(*frame)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        add_comment(path, comment)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
    parser.add_argument("--spares", help="name prefix of spare cells, drawn as one mark a cluster")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file, with_nets=True)
    die_left, die_bottom, die_right, die_top = (value * design["dbu"] for value in design["die"])

    components = [component for component in design["components"] if not PHYSICAL_MASTERS.match(component[1])]
    missing = {component[1] for component in components if component[1] not in sizes}
    if missing:
        sys.exit(f"error: no LEF size for {', '.join(sorted(missing))}")
    cells = [component[0] for component in components]
    units = infer_units(cells, design["nets"])

    # synchronizers and other units of a few cells share the colour of the top level
    sizes_by_unit = Counter(unit for name, unit in units.items() if unit is not None and not INSERTED.match(name))
    for name, unit in units.items():
        if unit is not None and sizes_by_unit[unit] < SMALL_UNIT:
            units[name] = "top"

    # colours stay the same between revisions because they follow the sorted unit names
    found = sorted({unit for unit in units.values() if unit is not None and unit != "top"})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(found)}
    colours["top"] = "#555555"

    canvas = Canvas()
    canvas.style("text", "#000000")
    canvas.style("tag", "#ffffff", "#202020")
    canvas.style("die", "#000000", hollow=True, line=1)
    for unit in found + ["top"]:
        canvas.style(("macro", unit), tint(colours[unit], 0.78), "#202020", line=1)
    for name, pattern, colour in PIN_GROUPS:
        canvas.style(("pin", name), colour)
    canvas.style(("pin", "other"), "#000000")
    for unit in found + ["top"]:
        canvas.style(unit, colours[unit])
    canvas.style("inserted", INSERTED_COLOUR)
    canvas.style("spare", SPARE_COLOUR, "#000000", line=1)

    # cells
    counts = Counter()
    macros = []
    clusters = defaultdict(list)
    for component in components:
        name, master = component[0], component[1]
        box = placed_box(design, component, sizes)
        unit = units[name]
        if args.spares and name.startswith(args.spares):
            clusters[name[len(args.spares):].split("_")[0]].append(box)
            counts["spare"] += 1
        elif box[3] - box[1] > 2.0:
            macros.append((name, unit or "top", box))
        elif INSERTED.match(name):
            canvas.box("inserted", box)
            counts["inserted"] += 1
        elif unit is None:
            canvas.box("inserted", box)
            counts["unassigned"] += 1
        else:
            canvas.box(unit, box)
            counts[unit] += 1

    # spare clusters, each a mark a little larger than its cells
    for boxes in clusters.values():
        canvas.box("spare", (min(box[0] for box in boxes) - SPARE_MARGIN, min(box[1] for box in boxes) - SPARE_MARGIN,
                             max(box[2] for box in boxes) + SPARE_MARGIN, max(box[3] for box in boxes) + SPARE_MARGIN))

    # macros
    for name, unit, box in macros:
        canvas.box(("macro", unit), box)
        label = macro_label(name)
        width, height = box[2] - box[0], box[3] - box[1]
        vertical = height > width
        size = 3.2
        room = (height if vertical else width) - 3.0
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if canvas.text_width(label, size) <= room:
            canvas.text("text", label, centre_x, centre_y, size, vertical=vertical, align="centre")
        else:
            # too small to hold its name: a tag beside the east edge
            length = canvas.text_width(label, size)
            canvas.box("tag", (box[2] + 1.0, centre_y - 2.6, box[2] + 3.0 + length, centre_y + 2.6))
            canvas.text("text", label, box[2] + 2.0, centre_y, size)

    # pins
    canvas.box("die", (die_left, die_bottom, die_right, die_top))
    group_places = defaultdict(list)
    for name, x, y in design["pins"]:
        x *= design["dbu"]
        y *= design["dbu"]
        group = next((group for group, pattern, colour in PIN_GROUPS if re.fullmatch(pattern, name)), "other")
        edge = min((x - die_left, "west"), (die_right - x, "east"), (y - die_bottom, "south"), (die_top - y, "north"))[1]
        half = 0.25
        tick = {
            "west": (die_left - PIN_TICK, y - half, die_left, y + half),
            "east": (die_right, y - half, die_right + PIN_TICK, y + half),
            "south": (x - half, die_bottom - PIN_TICK, x + half, die_bottom),
            "north": (x - half, die_top, x + half, die_top + PIN_TICK),
        }[edge]
        canvas.box(("pin", group), tick)
        group_places[(group, edge)].append((x, y))
    edge_groups = Counter()
    for (group, edge), places in sorted(group_places.items(), key=lambda item: min(item[1])):
        xs = [x for x, y in places]
        ys = [y for x, y in places]
        # groups that share an edge get their labels in separate lanes
        gap = PIN_TICK + 3.0 + 3.6 * edge_groups[edge]
        edge_groups[edge] += 1
        if edge == "west":
            canvas.text("text", group, die_left - gap, (min(ys) + max(ys)) / 2, 2.8, vertical=True, align="centre")
        elif edge == "east":
            canvas.text("text", group, die_right + gap, (min(ys) + max(ys)) / 2, 2.8, vertical=True, align="centre")
        elif edge == "south":
            canvas.text("text", group, (min(xs) + max(xs)) / 2, die_bottom - gap, 2.8, align="centre")
        else:
            canvas.text("text", group, (min(xs) + max(xs)) / 2, die_top + gap, 2.8, align="centre")

    # title and legend
    margin = 16.0
    canvas.text("text", args.title, die_left - margin + 2.0, die_top + margin + 4.0, 4.2)
    entries = [(unit, unit_label(unit), "box") for unit in found + ["top"]]
    entries[-1] = ("top", "top level, small units", "box")
    entries.append(("inserted", "clock tree, buffers, unassigned", "box"))
    if args.spares:
        entries.append(("spare", f"spare cells, {len(clusters)} clusters", "box"))
    entries += [(("pin", name), f"pins: {name}", "tick") for name, pattern, colour in PIN_GROUPS]
    columns = 4
    column_width = (die_right - die_left + 2 * margin - 4.0) / columns
    row_height = 7.5
    legend_top = die_bottom - margin - 4.0
    for index, (key, label, shape) in enumerate(entries):
        row, column = divmod(index, columns)
        x = die_left - margin + 2.0 + column * column_width
        y = legend_top - row * row_height
        if shape == "box":
            canvas.box(key, (x, y - 2.0, x + 4.0, y + 2.0))
        else:
            canvas.box(key, (x, y - 0.4, x + 4.0, y + 0.4))
        canvas.text("text", label, x + 6.0, y, 3.2)
    rows = (len(entries) + columns - 1) // columns
    legend_bottom = legend_top - (rows - 1) * row_height - 5.0

    frame = (die_left - margin, legend_bottom, die_right + margin, die_top + margin + 9.0)
    canvas.render(args.output, frame, round((frame[2] - frame[0]) * args.scale),
                  f"generated by scripts/floorplan_picture.py from {args.def_file}")

    print(f"{args.output}: {len(macros)} macros, {len(design['pins'])} pins, "
          f"{sum(counts.values())} cells drawn ({counts['inserted']} inserted, {counts['unassigned']} without a unit, "
          f"{counts['spare']} spare cells in {len(clusters)} clusters)")
    for unit in found + ["top"]:
        print(f"  {unit:20s} {counts[unit]:7d}")


if __name__ == "__main__":
    main()
