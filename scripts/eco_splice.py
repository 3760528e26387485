#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

EDITABLE_LAYERS = {"M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
ROUTE_LAYERS = ["M2", "M3", "M4", "M5"]
ANCHOR_PREFIX = "eco_anchor_"
# a via that goes with its pin to another net keeps this clearance (nm) on its metal to the old net's rest
CARRY_CLEARANCE = 40
# a kept wire on a pin that the scratch layout leaves out is cut back this far from it (nm), and a via on
# such a wire keeps only its other metal
PIN_GAP = 36


class SpliceError(Exception):
    pass


class Stranded(Exception):
    """Pieces of kept wiring with no M2 to M5 shape clear of their pins, which no anchor can reach."""

    def __init__(self, pieces):
        super().__init__(pieces)
        self.pieces = pieces


# names are compared without the DEF's backslash escapes

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]/\\*#])", r"\\\1", name)


# LEF

def lef_tokens(path):
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"\bPROPERTYDEFINITIONS\b.*?\bEND PROPERTYDEFINITIONS\b", "", text, flags=re.S)
    return text.replace(";", " ; ").split()


def read_lefs(paths):
    lef = {"layers": {}, "vias": {}, "macros": {}, "units": 1000}
    for path in paths:
        tokens = list(lef_tokens(path))
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "LAYER" and i + 1 < len(tokens):
                name = tokens[i + 1]
                i += 2
                kind, width = None, None
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "TYPE":
                        kind = tokens[i + 1]
                    elif tokens[i] == "WIDTH" and width is None:
                        width = float(tokens[i + 1])
                    i += 1
                lef["layers"][name] = {"type": kind, "width": round((width or 0) * 1000)}
                i += 2
            elif word == "VIA" and tokens[i + 1] != "GENERATE":
                name = tokens[i + 1]
                i += 2
                shapes, layer = [], None
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "LAYER":
                        layer = tokens[i + 1]
                        i += 2
                        continue
                    if tokens[i] == "RECT":
                        box = [round(float(value) * 1000) for value in tokens[i + 1:i + 5]]
                        shapes.append((layer, box))
                        i += 5
                        continue
                    i += 1
                lef["vias"][name] = shapes
                i += 2
            elif word == "VIARULE":
                name = tokens[i + 1]
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    i += 1
                i += 2
            elif word == "MACRO":
                name = tokens[i + 1]
                i += 2
                macro = {"size": (0, 0), "pins": defaultdict(list)}
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "SIZE":
                        macro["size"] = (round(float(tokens[i + 1]) * 1000), round(float(tokens[i + 3]) * 1000))
                        i += 4
                        continue
                    if tokens[i] == "PIN":
                        pin = tokens[i + 1]
                        i += 2
                        layer = None
                        while not (tokens[i] == "END" and tokens[i + 1] == pin):
                            if tokens[i] == "LAYER":
                                layer = tokens[i + 1]
                                i += 2
                                continue
                            if tokens[i] == "RECT":
                                box = [round(float(value) * 1000) for value in tokens[i + 1:i + 5]]
                                macro["pins"][pin].append((layer, box))
                                i += 5
                                continue
                            i += 1
                        i += 2
                        continue
                    if tokens[i] == "OBS":
                        while tokens[i] != "END":
                            i += 1
                        i += 1
                        continue
                    i += 1
                lef["macros"][name] = macro
                i += 2
            else:
                i += 1
    return lef


def orient_box(box, orient, width, height, x, y):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        elif orient == "FE":
            qx, qy = height - py, width - px
        else:
            raise SpliceError(f"orientation {orient} is not known")
        moved.append((qx + x, qy + y))
    (ax, ay), (bx, by) = moved
    return [min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)]


# DEF

def def_tokens(text):
    return text.replace(";", " ; ").split()


class Design:

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.section = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^(END )?(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\b", line)
            if match:
                self.section[(match.group(1) or "") + match.group(2)] = index
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if name not in self.section or "END " + name not in self.section:
                raise SpliceError(f"{path} has no {name} section")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40])).group(1))
        if self.units != 1000:
            raise SpliceError(f"{path} has {self.units} units a micron, 1000 are expected")
        self.read_vias()
        self.read_rules()
        self.read_components()
        self.read_pins()
        self.read_nets()

    def statements(self, name):
        start, end = self.section[name], self.section["END " + name]
        statement = []
        for line in self.lines[start + 1:end]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
        if statement:
            raise SpliceError(f"{name} ends inside a statement")

    def read_vias(self):
        self.vias = {}
        if "VIAS" not in self.section:
            return
        for statement in self.statements("VIAS"):
            tokens = def_tokens(statement)
            shapes = []
            for i, token in enumerate(tokens):
                if token == "RECT":
                    layer = tokens[i + 1]
                    numbers = [int(value) for value in tokens[i + 2:i + 10] if value not in "()"]
                    shapes.append((layer, numbers[:4]))
            self.vias[tokens[1]] = shapes

    def read_rules(self):
        self.rules = {}
        if "NONDEFAULTRULES" not in self.section:
            return
        for statement in self.statements("NONDEFAULTRULES"):
            tokens = def_tokens(statement)
            widths = {}
            for i, token in enumerate(tokens):
                if token == "LAYER" and tokens[i + 2] == "WIDTH":
                    widths[tokens[i + 1]] = int(tokens[i + 3])
            self.rules[tokens[1]] = widths

    def read_components(self):
        self.components = {}
        for statement in self.statements("COMPONENTS"):
            tokens = def_tokens(statement)
            place = None
            for i, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
            self.components[unescape(tokens[1])] = {"name": tokens[1], "master": tokens[2], "place": place}

    def read_pins(self):
        self.pins = {}
        for statement in self.statements("PINS"):
            tokens = def_tokens(statement)
            pin = {"name": tokens[1], "net": None, "shapes": [], "place": (0, 0, "N")}
            for i, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = tokens[i + 1]
                elif token in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
                    pin["place"] = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
                elif token == "LAYER" and tokens[i - 1] == "+":
                    numbers = [int(value) for value in tokens[i + 2:i + 10] if value not in "()"]
                    pin["shapes"].append((tokens[i + 1], numbers[:4]))
            self.pins[unescape(tokens[1])] = pin

    def read_nets(self):
        self.nets = {}
        self.net_order = []
        start, end = self.section["NETS"], self.section["END NETS"]
        current = None
        for index in range(start + 1, end):
            line = self.lines[index]
            if current is None:
                if not line.strip():
                    continue
                current = [index, index]
            current[1] = index
            if line.rstrip().endswith(";"):
                first, last = current
                name = def_tokens(self.lines[first])[1]
                key = unescape(name)
                self.nets[key] = {"name": name, "lines": (first, last)}
                self.net_order.append(key)
                current = None
        if current is not None:
            raise SpliceError("NETS ends inside a net")

    def net_text(self, key):
        first, last = self.nets[key]["lines"]
        return self.lines[first:last + 1]


def parse_net(lines):
    tokens = def_tokens(" ".join(lines))
    if tokens[0] != "-" or tokens[-1] != ";":
        raise SpliceError(f"net text is not one statement: {lines[0][:80]}")
    net = {"name": tokens[1], "connections": [], "attributes": [], "rule": None, "paths": []}
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        close = tokens.index(")", i)
        net["connections"].append(tokens[i + 1:close])
        i = close + 1
    wiring = None
    while i < len(tokens) - 1:
        token = tokens[i]
        if token == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring = tokens[i + 1]
            net["paths"].append([])
            i += 2
            continue
        if token == "+":
            wiring = None
            attribute = [tokens[i + 1]]
            i += 2
            while i < len(tokens) - 1 and tokens[i] != "+":
                attribute.append(tokens[i])
                i += 1
            if attribute[0] == "NONDEFAULTRULE":
                net["rule"] = attribute[1]
            net["attributes"].append(attribute)
            continue
        if token == "NEW":
            if wiring is None:
                raise SpliceError(f"net {net['name']}: NEW outside wiring")
            net["paths"].append([])
            i += 1
            continue
        if wiring is None:
            raise SpliceError(f"net {net['name']}: unread token {token}")
        net["paths"][-1].append(token)
        i += 1
    net["wiring"] = wiring
    return net


def path_elements(path, net_name):
    elements = []
    layer = path[0]
    i = 1
    taper = False
    mask = None
    while i < len(path) and path[i] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if path[i] == "TAPER":
            taper = True
            i += 1
        elif path[i] == "MASK":
            mask = path[i + 1]
            i += 2
        else:
            raise SpliceError(f"net {net_name}: {path[i]} in a path is not handled")
    last = None
    while i < len(path):
        token = path[i]
        if token == "(":
            close = path.index(")", i)
            values = path[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None and last_kind == "point":
                if layer is None:
                    raise SpliceError(f"net {net_name}: a wire after a via in one path is not handled")
                elements.append({"kind": "segment", "layer": layer, "from": last, "to": point, "taper": taper,
                                 "mask": mask})
            last = point
            last_kind = "point"
            i = close + 1
        elif token == "RECT":
            values = [int(value) for value in path[i + 2:i + 6]]
            elements.append({"kind": "rect", "layer": layer, "at": last, "box": values, "taper": taper,
                             "mask": mask})
            last_kind = "rect"
            i += 7
        elif token == "MASK":
            mask = path[i + 1]
            i += 2
        elif token == "VIRTUAL":
            raise SpliceError(f"net {net_name}: VIRTUAL wiring is not handled")
        else:
            elements.append({"kind": "via", "layer": layer, "at": last, "via": token, "mask": mask})
            last_kind = "via"
            i += 1
            layer = None
    return elements


def element_text(element):
    flags = (" TAPER" if element.get("taper") else "") + (f" MASK {element['mask']}" if element.get("mask") else "")
    if element["kind"] == "segment":
        (x1, y1, e1), (x2, y2, e2) = element["from"], element["to"]
        first = f"( {x1} {y1}{'' if e1 is None else ' ' + str(e1)} )"
        second = f"( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2}{'' if e2 is None else ' ' + str(e2)} )"
        return f"{element['layer']}{flags} {first} {second}"
    x, y = element["at"][0], element["at"][1]
    if element["kind"] == "rect":
        dx1, dy1, dx2, dy2 = element["box"]
        return f"{element['layer']}{flags} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"
    return f"{element['layer']} ( {x} {y} ) {element['via']}"


class Geometry:
    def __init__(self, lef, design):
        self.lef = lef
        self.design = design

    def via_shapes(self, name):
        if name in self.lef["vias"]:
            return self.lef["vias"][name]
        if name in self.design.vias and self.design.vias[name]:
            return self.design.vias[name]
        raise SpliceError(f"via {name} has no shapes in the LEF or the DEF's VIAS")

    def width(self, layer, rule, taper):
        if rule and not taper and layer in self.design.rules.get(rule, {}):
            return self.design.rules[rule][layer]
        return self.lef["layers"][layer]["width"]

    def element_shapes(self, element, rule):
        if element["kind"] == "segment":
            width = self.width(element["layer"], rule, element["taper"])
            half = width // 2
            (x1, y1, e1), (x2, y2, e2) = element["from"], element["to"]
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                (left, el), (right, er) = sorted([(x1, e1), (x2, e2)])
                return [(element["layer"], [left - el, y1 - half, right + er, y1 + half])]
            if x1 == x2:
                (bottom, eb), (top, et) = sorted([(y1, e1), (y2, e2)])
                return [(element["layer"], [x1 - half, bottom - eb, x1 + half, top + et])]
            raise SpliceError(f"diagonal segment on {element['layer']}")
        x, y = element["at"][0], element["at"][1]
        if element["kind"] == "rect":
            dx1, dy1, dx2, dy2 = element["box"]
            return [(element["layer"], [x + dx1, y + dy1, x + dx2, y + dy2])]
        return [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for layer, box in self.via_shapes(element["via"])]

    def element_layers(self, element):
        if element["kind"] != "via":
            return {element["layer"]}
        return {layer for layer, _ in self.via_shapes(element["via"])}

    def cut_layer(self, element):
        for layer, _ in self.via_shapes(element["via"]):
            if self.lef["layers"].get(layer, {}).get("type") == "CUT":
                return layer
        raise SpliceError(f"via {element['via']} has no cut layer")

    def editable(self, element):
        return self.element_layers(element) <= EDITABLE_LAYERS

    def pin_shapes(self, connection):
        if connection[0] == "PIN":
            key = unescape(connection[1])
            if key not in self.design.pins:
                raise SpliceError(f"pin {connection[1]} is not in PINS")
            pin = self.design.pins[key]
            x, y, orient = pin["place"]
            return [(layer, orient_box(box, orient, 0, 0, x, y)) for layer, box in pin["shapes"]]
        key = unescape(connection[0])
        if key not in self.design.components:
            raise SpliceError(f"instance {connection[0]} is not in COMPONENTS")
        component = self.design.components[key]
        macro = self.lef["macros"].get(component["master"])
        if macro is None:
            raise SpliceError(f"master {component['master']} is in no LEF")
        if connection[1] not in macro["pins"]:
            raise SpliceError(f"{component['master']} has no pin {connection[1]}")
        width, height = macro["size"]
        x, y, orient = component["place"]
        return [(layer, orient_box(box, orient, width, height, x, y)) for layer, box in macro["pins"][connection[1]]]


def touch(first, second):
    for layer, box in first:
        for other_layer, other in second:
            if layer == other_layer and box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] \
                    and other[1] <= box[3]:
                return True
    return False


def metal_only(shapes, lef):
    return [(layer, box) for layer, box in shapes if lef["layers"].get(layer, {}).get("type") == "ROUTING"]


def element_graph(geometry, net, elements):
    lef = geometry.lef
    shapes = [metal_only(geometry.element_shapes(element, net["rule"]), lef) for element in elements]
    neighbours = [set() for _ in elements]
    for a in range(len(elements)):
        for b in range(a + 1, len(elements)):
            if touch(shapes[a], shapes[b]):
                neighbours[a].add(b)
                neighbours[b].add(a)
    return shapes, neighbours


# a via with metal on a frozen layer stays where it is. One on a departing pin goes with the pin to its
# new net, and every wire through it or on the pin is cut, which may leave the rest in pieces for the
# router to join again. Dead ends are then pruned back to the rest of the net.
def prune(geometry, net, elements, departing, destination):
    lef = geometry.lef
    shapes, neighbours = element_graph(geometry, net, elements)
    live_pins = [metal_only(geometry.pin_shapes(connection), lef) for connection in net["connections"]]
    on_live_pin = [any(touch(shapes[a], pin) for pin in live_pins) for a in range(len(elements))]
    removed = set()
    carried = defaultdict(list)

    for connection in departing:
        pin = metal_only(geometry.pin_shapes(connection), lef)
        for index in range(len(elements)):
            if index in removed or not touch(shapes[index], pin):
                continue
            if geometry.editable(elements[index]):
                removed.add(index)
            elif elements[index]["kind"] == "via" and not on_live_pin[index]:
                removed.add(index)
                carried[tuple(connection)].append(index)
            else:
                raise SpliceError(f"net {net['name']}: {element_text(elements[index])} on {' '.join(connection)} "
                                  f"lies on a frozen layer and can't leave the net")
    for via in [index for indices in carried.values() for index in indices]:
        for other in {index for index in neighbours[via] if index < len(elements)} - removed:
            if not geometry.editable(elements[other]):
                raise SpliceError(f"net {net['name']}: {element_text(elements[other])} joins a via that leaves "
                                  f"the net, on a frozen layer")
            removed.add(other)

    # live pins join the graph as nodes after the elements, so that a shape that only doubles a pin goes too
    count = len(elements)
    for pin_index, pin in enumerate(live_pins):
        node = count + pin_index
        neighbours.append({index for index in range(count) if touch(shapes[index], pin)})
        for index in neighbours[node]:
            neighbours[index].add(node)

    def connected_without(element, targets):
        targets = set(targets)
        start = next(iter(targets))
        seen = {start}
        stack = [start]
        while stack:
            node = stack.pop()
            for other in neighbours[node]:
                if other != element and other not in removed and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return targets <= seen

    def peel(queue):
        while queue:
            element = queue.pop()
            if element >= count or element in removed or not geometry.editable(elements[element]):
                continue
            live = [other for other in neighbours[element] if other not in removed]
            if len(live) > 1 and not connected_without(element, live):
                continue
            removed.add(element)
            queue.extend(other for other in live if other < count)

    peel([other for index in removed for other in neighbours[index] if other not in removed])

    # a carried via too close to the rest of its old net, or to a via going to another net, stays behind and
    # the router places a new one, because the spacing between them held only within one net
    def clearance(first, second):
        return max(first[0] - second[2], second[0] - first[2], first[1] - second[3], second[1] - first[3])

    kept_shapes = [shape for index in range(len(elements)) if index not in removed for shape in shapes[index]]
    for connection in list(carried):
        others = kept_shapes + [shape for other, indices in carried.items()
                                if destination[other] != destination[connection]
                                for index in indices for shape in shapes[index]]
        if any(layer == other_layer and clearance(box, other) < CARRY_CLEARANCE
               for index in carried[connection] for layer, box in shapes[index] if layer in ROUTE_LAYERS
               for other_layer, other in others):
            del carried[connection]

    # a via or a wire end left where a branch was cut goes back to the router, since a new line end there
    # can break a spacing rule that a fixed shape could not escape. A wire between two kept shapes stays.
    loose = {index for index in range(count) if index not in removed and geometry.editable(elements[index])
             and any(other in removed for other in neighbours[index])
             and (elements[index]["kind"] == "via"
                  or sum(1 for other in neighbours[index] if other not in removed) <= 1)}
    kept = []
    for index, element in enumerate(elements):
        if index not in removed:
            element["loose"] = index in loose
            kept.append(element)
    moved = {connection: [elements[index] for index in indices] for connection, indices in carried.items()}
    return kept, len(removed) - sum(len(indices) for indices in carried.values()), moved


# fixed wiring that would hang from loose wiring alone goes to the router too, a wire on a chain up to
# the next junction or pin and a via whose metal on one layer meets only loose wiring
def loosen(geometry, entry):
    lef = geometry.lef
    rule = entry["net"]["rule"]
    pins = [metal_only(geometry.pin_shapes(connection), lef) for connection in entry["net"]["connections"]]
    grown = True
    while grown:
        grown = False
        loose = [metal_only(geometry.element_shapes(element, rule), lef) for element in entry["loose"]]
        fixed = [(element, metal_only(geometry.element_shapes(element, rule), lef)) for element in entry["elements"]]
        for element, shapes in fixed:
            if not geometry.editable(element):
                continue
            for layer in {layer for layer, _ in shapes}:
                mine = [shape for shape in shapes if shape[0] == layer]
                if not any(touch(mine, other) for other in loose):
                    continue
                held = sum(1 for other, other_shapes in fixed if other is not element and touch(mine, other_shapes))
                held += sum(1 for pin in pins if touch(mine, pin))
                if held <= (1 if element["kind"] != "via" else 0):
                    entry["elements"].remove(element)
                    entry["loose"].append(element)
                    grown = True
                    break
            if grown:
                break


def pieces(geometry, net, elements):
    lef = geometry.lef
    shapes, neighbours = element_graph(geometry, net, elements)
    pins = [metal_only(geometry.pin_shapes(connection), lef) for connection in net["connections"]]
    count = len(elements)
    links = [set(group) for group in neighbours] + [set() for _ in pins]
    for p, pin in enumerate(pins):
        for a in range(count):
            if touch(shapes[a], pin):
                links[a].add(count + p)
                links[count + p].add(a)
    seen = set()
    groups = []
    for start in range(count + len(pins)):
        if start in seen:
            continue
        seen.add(start)
        stack = [start]
        group = []
        while stack:
            node = stack.pop()
            group.append(node)
            for other in links[node] - seen:
                seen.add(other)
                stack.append(other)
        groups.append(group)
    wired = [sorted(node for node in group if node < count) for group in groups if any(node < count for node in group)]
    bare = [net["connections"][group[0] - count] for group in groups if len(group) == 1 and group[0] >= count]
    return wired, bare


# change list

def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                changes.append(("net", words[1]))
            elif words[0] == "connect" and len(words) == 4:
                changes.append(("connect", words[1], words[2], words[3]))
            else:
                raise SpliceError(f"{path}:{number}: not a change: {line.strip()}")
    if not changes:
        raise SpliceError(f"{path} holds no change")
    return changes


def pin_owners(design):
    owners = {}
    for key, net in design.nets.items():
        first, last = net["lines"]
        header = " ".join(design.lines[first:last + 1]).split(" + ", 1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header):
            if instance != "PIN":
                owners[(unescape(instance), pin)] = key
    return owners


def apply_changes(design, geometry, changes):
    nets = {}
    created = []
    owners = pin_owners(design)

    def touched(key):
        if key not in nets:
            parsed = parse_net(design.net_text(key))
            elements = [element for path in parsed["paths"] for element in path_elements(path, parsed["name"])]
            nets[key] = {"net": parsed, "elements": elements, "added": [], "departing": [], "created": False,
                         "carried": []}
        return nets[key]

    for change in changes:
        if change[0] == "net":
            key = unescape(change[1])
            if key in design.nets or key in nets:
                raise SpliceError(f"net {change[1]} exists already")
            nets[key] = {"net": {"name": escape(key), "connections": [], "attributes": [["USE", "SIGNAL"]],
                                 "rule": None, "paths": [], "wiring": None},
                         "elements": [], "added": [], "departing": [], "created": True, "carried": []}
            created.append(key)
            continue
        _, instance, pin, target = change
        instance_key = unescape(instance)
        if instance_key not in design.components:
            raise SpliceError(f"instance {instance} is not in the DEF")
        component = design.components[instance_key]
        macro = geometry.lef["macros"].get(component["master"])
        if macro is None or pin not in macro["pins"]:
            raise SpliceError(f"{component['master']} of {instance} has no pin {pin}")
        connection = [component["name"], pin]
        target_key = unescape(target)
        if target_key not in nets and target_key not in design.nets:
            raise SpliceError(f"net {target} is neither in the DEF nor created")
        old_key = owners.get((instance_key, pin))
        if old_key == target_key:
            raise SpliceError(f"{instance} {pin} is on {target} already")
        if old_key is not None:
            old = touched(old_key)
            old["net"]["connections"].remove(connection)
            if connection in old["added"]:
                old["added"].remove(connection)
            else:
                old["departing"].append(connection)
        new = touched(target_key)
        new["net"]["connections"].append(connection)
        new["added"].append(connection)
        owners[(instance_key, pin)] = target_key

    for entry in nets.values():
        entry["pruned"] = 0
    for entry in list(nets.values()):
        if entry["departing"]:
            destination = {tuple(connection): owners[(unescape(connection[0]), connection[1])]
                           for connection in entry["departing"]}
            entry["elements"], entry["pruned"], carried = prune(geometry, entry["net"], entry["elements"],
                                                                entry["departing"], destination)
            for connection, vias in carried.items():
                target = nets[owners[(unescape(connection[0]), connection[1])]]
                target["carried"].extend((list(connection), via) for via in vias)
    for entry in nets.values():
        entry["loose"] = [element for element in entry["elements"] if element.get("loose")]
        entry["elements"] = [element for element in entry["elements"] if not element.get("loose")]
        entry["pieces"], bare = pieces(geometry, entry["net"], entry["elements"])
        entry["rejoin"] = len(entry["pieces"]) + len(bare) > 1 or bool(entry["loose"])
        if entry["added"] or entry["rejoin"]:
            loosen(geometry, entry)
            entry["pieces"], bare = pieces(geometry, entry["net"], entry["elements"])
        entry["bare"] = [connection for connection in bare if connection not in entry["added"]]
        if entry["rejoin"] and not entry["added"] and len(entry["net"]["connections"]) < 2:
            raise SpliceError(f"net {entry['net']['name']} keeps a single pin and wiring in pieces, which can't "
                              f"be joined")
        if not (entry["added"] or entry["rejoin"]):
            for piece in entry["pieces"]:
                if all(entry["elements"][index]["kind"] == "via" for index in piece):
                    raise SpliceError(f"net {entry['net']['name']}: pruning leaves "
                                      f"{element_text(entry['elements'][piece[0]])} alone, below the minimum area")
    return nets, created


# output

def connection_text(connection):
    return f"( {connection[0]} {connection[1]} )"


def net_lines(net, element_texts, extra_texts=()):
    lines = []
    words = [f"    - {net['name']}"] + [connection_text(c) for c in net["connections"]]
    words += [f"+ {' '.join(attribute)}" for attribute in net["attributes"]]
    line = ""
    for word in words:
        if line and len(line) + len(word) > 180:
            lines.append(line)
            line = "      " + word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    bodies = list(element_texts) + list(extra_texts)
    for index, body in enumerate(bodies):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {body}")
    lines[-1] += " ;"
    return lines


def special_lines(name, connections, use, vias, rects):
    words = [f"    - {name}"] + [connection_text(c) for c in connections] + [f"+ USE {use}"]
    lines = [" ".join(words)]
    for index, (layer, at, via) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {at[0]} {at[1]} ) {via}")
    for layer, box in rects:
        lines.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    lines[-1] += " ;"
    return lines


def held_wiring(geometry, net, elements):
    vias = []
    rects = []
    for element in elements:
        if element["kind"] == "via":
            layer = element["layer"] or geometry.via_shapes(element["via"])[0][0]
            vias.append((layer, element["at"], element["via"]))
        else:
            rects.extend(geometry.element_shapes(element, net["rule"]))
    return vias, rects


def net_use(net):
    for attribute in net["attributes"]:
        if attribute[0] == "USE":
            return attribute[1]
    return "SIGNAL"


def clear_of(box, pins, gap=PIN_GAP):
    horizontal = box[2] - box[0] >= box[3] - box[1]
    low, high = (0, 2) if horizontal else (1, 3)
    side_low, side_high = (1, 3) if horizontal else (0, 2)
    width = box[side_high] - box[side_low]
    parts = [(box[low], box[high])]
    for pin in pins:
        if pin[side_low] > box[side_high] or pin[side_high] < box[side_low]:
            continue
        parts = [part for start, end in parts for part in ((start, min(end, pin[low] - gap)),
                                                           (max(start, pin[high] + gap), end))
                 if part[1] - part[0] >= 2 * width]
    result = []
    for start, end in parts:
        part = list(box)
        part[low], part[high] = start, end
        result.append(part)
    return result


def anchor_name(key, suffix):
    return f"{ANCHOR_PREFIX}{re.sub(r'[^A-Za-z0-9_]', '_', key)}_{suffix}"


def route_terms(entry, key):
    carried = [connection for connection, _ in entry["carried"]]
    pins = [connection for connection in entry["added"] if connection not in carried] + entry["bare"]
    names = [anchor_name(key, f"p{index}") for index in range(len(entry["pieces"]))]
    names += [anchor_name(key, f"v{index}") for index in range(len(entry["carried"]))]
    return pins, names


# each piece of kept wiring is reached at one kept M2 to M5 shape, where loose wiring meets it or else
# nearest to the other targets, as a pin of its own, because the router wants every piece of a pin wired
# and moves regular wiring. Pins that are already wired leave the net in the scratch layout, so metal on
# them is cut back, or it would read as a short to a pin of no net.
def join_plan(geometry, entry, key):
    lef = geometry.lef
    rule = entry["net"]["rule"]
    pins, _ = route_terms(entry, key)
    left_out = [shape for connection in entry["net"]["connections"] if connection not in pins
                for shape in geometry.pin_shapes(connection)]

    vias = []
    rects = []
    candidates = defaultdict(list)
    piece_of = {index: number for number, piece in enumerate(entry["pieces"]) for index in piece}
    trimmed = [shape for element in entry["elements"] if element["kind"] != "via"
               for shape in geometry.element_shapes(element, rule) if touch([shape], left_out)]
    dropped = 0
    for index, element in enumerate(entry["elements"]):
        shapes = geometry.element_shapes(element, rule)
        for layer, box in shapes:
            if layer in ROUTE_LAYERS and not touch([(layer, box)], left_out + trimmed):
                candidates[piece_of[index]].append((layer, box))
        if element["kind"] == "via" and not touch(shapes, left_out + trimmed):
            vias.append((element["layer"] or shapes[0][0], element["at"], element["via"]))
            continue
        for layer, box in shapes:
            if layer == "M1" or lef["layers"].get(layer, {}).get("type") != "ROUTING":
                continue
            if element["kind"] == "via" and touch([(layer, box)], left_out + trimmed):
                dropped += 1
                continue
            if touch([(layer, box)], left_out):
                dropped += 1
                rects.extend((layer, part) for part in clear_of(box, [p for l, p in left_out if l == layer]))
                continue
            rects.append((layer, box))

    pads = []
    for connection, via in entry["carried"]:
        pad = [(layer, box) for layer, box in geometry.element_shapes(via, None) if layer in ROUTE_LAYERS]
        if len(pad) != 1:
            raise SpliceError(f"via {via['via']} on {' '.join(connection)} has no single pad on M2 to M5")
        pads.append(pad[0])
    targets = [box for connection in pins for _, box in geometry.pin_shapes(connection)] + [box for _, box in pads]

    loose = [shape for element in entry["loose"] for shape in geometry.element_shapes(element, rule)]

    def gap(first, second):
        return max(first[0] - second[2], second[0] - first[2], 0) + max(first[1] - second[3], second[1] - first[3], 0)

    stranded = [number for number in range(len(entry["pieces"])) if not candidates[number]]
    if stranded:
        raise Stranded(stranded)
    anchors = []
    for number in range(len(entry["pieces"])):
        others = targets + [box for other, shapes in candidates.items() if other != number for _, box in shapes]
        if not others:
            raise SpliceError(f"net {entry['net']['name']} has nothing to join")
        best = min(candidates[number], key=lambda shape: (not touch([shape], loose),
                                                          min(gap(shape[1], box) for box in others),
                                                          -(shape[1][2] - shape[1][0]) * (shape[1][3] - shape[1][1])))
        anchors.append(best)
    return anchors + pads, vias, rects, dropped


def plan(geometry, entry, key):
    """join_plan, after giving each piece that lies only on wired pins (a jumper between two tied inputs, say)
    back to the router as loose wiring; its pins become pins to reach."""
    while True:
        try:
            return join_plan(geometry, entry, key)
        except Stranded as stranded:
            given = {index for number in stranded.pieces for index in entry["pieces"][number]}
            for index in sorted(given):
                entry["elements"][index]["loose"] = True
            entry["loose"] += [entry["elements"][index] for index in sorted(given)]
            entry["elements"] = [element for index, element in enumerate(entry["elements"]) if index not in given]
            entry["pieces"], bare = pieces(geometry, entry["net"], entry["elements"])
            entry["bare"] = [connection for connection in bare if connection not in entry["added"]]
            print(f"eco_splice: net {key} gives {len(given)} shapes of wiring on wired pins back to the router")


def scratch(args):
    lef = read_lefs(args.lef)
    design = Design(args.design)
    geometry = Geometry(lef, design)
    changes = read_changes(args.changes)
    nets, created = apply_changes(design, geometry, changes)
    routed = [key for key, entry in nets.items() if entry["added"] or entry["rejoin"]]

    plans = {}
    for key in routed:
        entry = nets[key]
        terms, vias, rects, dropped = plan(geometry, entry, key)
        plans[key] = (terms, vias, rects)
        print(f"eco_splice: net {key} joins {len(entry['pieces'])} kept pieces and {len(entry['carried'])} carried "
              f"vias, {len(vias)} vias and {len(rects)} wires held, {dropped} shapes on wired pins cut back")
    anchors = [(key, name, shape) for key in routed for name, shape in zip(route_terms(nets[key], key)[1], plans[key][0])]

    output = []
    lines = design.lines
    pins_start, pins_end = design.section["PINS"], design.section["END PINS"]
    special_start, special_end = design.section["SPECIALNETS"], design.section["END SPECIALNETS"]
    nets_start, nets_end = design.section["NETS"], design.section["END NETS"]
    if not pins_end < special_start < nets_start:
        raise SpliceError("PINS, SPECIALNETS and NETS are not in that order")

    output.extend(lines[:pins_start])
    pin_count = int(def_tokens(lines[pins_start])[1])
    output.append(f"PINS {pin_count + len(anchors)} ;")
    output.extend(lines[pins_start + 1:pins_end])
    for key, name, (layer, box) in anchors:
        output.append(f"    - {name} + NET {nets[key]['net']['name']} + DIRECTION INOUT + USE SIGNAL")
        output.append(f"      + PORT + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + FIXED ( 0 0 ) N ;")
    output.append(lines[pins_end])
    output.extend(lines[pins_end + 1:special_start])

    held = [key for key in design.net_order if key not in routed]
    special_count = int(def_tokens(lines[special_start])[1])
    wired = [key for key in routed if nets[key]["elements"]]
    output.append(f"SPECIALNETS {special_count + len(held) + len(wired)} ;")
    output.extend(lines[special_start + 1:special_end])
    for key in held:
        if key in nets:
            net, elements = nets[key]["net"], nets[key]["elements"]
        else:
            net = parse_net(design.net_text(key))
            elements = [element for path in net["paths"] for element in path_elements(path, net["name"])]
        output.extend(special_lines(net["name"], net["connections"], net_use(net), *held_wiring(geometry, net, elements)))
    for key in wired:
        _, vias, rects = plans[key]
        output.extend(special_lines(nets[key]["net"]["name"], [], net_use(nets[key]["net"]), vias, rects))
    output.append(lines[special_end])
    output.extend(lines[special_end + 1:nets_start])

    output.append(f"NETS {len(routed)} ;")
    for key in routed:
        pins, names = route_terms(nets[key], key)
        connections = pins + [["PIN", name] for name in names]
        words = [f"    - {nets[key]['net']['name']}"] + [connection_text(c) for c in connections] + ["+ USE SIGNAL"]
        loose = [element_text(element) for element in nets[key]["loose"]]
        output.append(" ".join(words) + ("" if loose else " ;"))
        for index, body in enumerate(loose):
            output.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {body}{' ;' if index == len(loose) - 1 else ''}")
    output.extend(lines[nets_end:])
    with open(args.scratch, "w") as handle:
        handle.write("\n".join(output))
    with open(args.nets, "w") as handle:
        handle.write("".join(f"{nets[key]['net']['name']}\n" for key in routed))

    report = summary(nets, created, routed)
    with open(args.changed, "w") as handle:
        json.dump(report, handle, indent=1)
    for line in report_lines(report):
        print(f"eco_splice: {line}")
    print(f"eco_splice: {args.scratch}, {len(routed)} nets to route, {len(anchors)} pieces and vias to join, "
          f"{len(held)} nets held as special wiring")


def summary(nets, created, routed):
    report = []
    for key, entry in nets.items():
        report.append({"net": key, "created": entry["created"], "routed": key in routed,
                       "added": [" ".join(c) for c in entry["added"]],
                       "departing": [" ".join(c) for c in entry["departing"]],
                       "pruned": entry["pruned"], "kept": len(entry["elements"]),
                       "carried": [" ".join(c) for c, _ in entry["carried"]]})
    return report


def report_lines(report):
    for item in report:
        words = [f"net {item['net']}", "created" if item["created"] else f"keeps {item['kept']} shapes"]
        if item["departing"]:
            words.append(f"loses {', '.join(item['departing'])} ({item['pruned']} shapes pruned)")
        if item["added"]:
            words.append(f"gains {', '.join(item['added'])}")
        if item["carried"]:
            words.append(f"takes the vias of {', '.join(item['carried'])}")
        yield ", ".join(words)


def via_shapes(geometries, name):
    for geometry in geometries[:-1]:
        try:
            return geometry.via_shapes(name)
        except SpliceError:
            continue
    return geometries[-1].via_shapes(name)


def joined(geometries, elements):
    """The wiring with each wire split where another wire ends or a via lands inside it, so that wires meet
    only at their ends, as the router writes them; the split leaves every shape where it was."""
    points = defaultdict(set)
    for element in elements:
        if element["kind"] == "segment":
            points[element["layer"]].update((element["from"][:2], element["to"][:2]))
        elif element["kind"] == "via":
            for layer, _box in via_shapes(geometries, element["via"]):
                points[layer].add(element["at"][:2])
    result = []
    for element in elements:
        if element["kind"] != "segment":
            result.append(element)
            continue
        (x1, y1, _), (x2, y2, _) = element["from"], element["to"]
        if x1 == x2:
            inside = sorted(y for x, y in points[element["layer"]] if x == x1 and min(y1, y2) < y < max(y1, y2))
            cuts = [(x1, y) for y in (inside if y2 > y1 else inside[::-1])]
        elif y1 == y2:
            inside = sorted(x for x, y in points[element["layer"]] if y == y1 and min(x1, x2) < x < max(x1, x2))
            cuts = [(x, y1) for x in (inside if x2 > x1 else inside[::-1])]
        else:
            cuts = []
        start = element["from"]
        for x, y in cuts:
            result.append({**element, "from": start, "to": (x, y, None)})
            start = (x, y, None)
        result.append({**element, "from": start, "to": element["to"]})

    # a piece that the router laid again over a kept wire would close a loop, which the extractor breaks
    # somewhere, so only the first of equal pieces stays
    kept, seen = [], set()
    for element in result:
        if element["kind"] == "segment":
            key = (element["layer"], tuple(sorted((element["from"][:2], element["to"][:2]))))
            if key in seen:
                continue
            seen.add(key)
        kept.append(element)
    return kept


def splice(args):
    lef = read_lefs(args.lef)
    design = Design(args.design)
    geometry = Geometry(lef, design)
    changes = read_changes(args.changes)
    nets, created = apply_changes(design, geometry, changes)
    routed = [key for key, entry in nets.items() if entry["added"] or entry["rejoin"]]

    for key in routed:
        plan(geometry, nets[key], key)

    result = Design(args.routed)
    routed_geometry = Geometry(lef, result)
    new_wiring = {}
    for key in routed:
        if key not in result.nets:
            raise SpliceError(f"net {key} is not in the routed DEF")
        net = parse_net(result.net_text(key))
        if not net["paths"]:
            raise SpliceError(f"net {key} has no wiring in the routed DEF")
        pins, names = route_terms(nets[key], key)
        expected = {tuple(c) for c in pins} | {("PIN", name) for name in names}
        found = {tuple(c) for c in net["connections"]}
        if found != expected:
            raise SpliceError(f"net {key} connects {sorted(found)} in the routed DEF, not {sorted(expected)}")
        new_wiring[key] = [element for path in net["paths"] for element in path_elements(path, key)]

        # every pin of the net must hang together in its final wiring
        final = nets[key]["elements"] + [via for _, via in nets[key]["carried"]]
        final += [element for path in net["paths"] for element in path_elements(path, key)]
        wired, bare = pieces(Geometry(lef, result), nets[key]["net"], final)
        if len(wired) + len(bare) != 1:
            raise SpliceError(f"net {key} is open after routing, in {len(wired)} pieces with {len(bare)} pins bare")

    output = []
    lines = design.lines
    nets_start, nets_end = design.section["NETS"], design.section["END NETS"]
    output.extend(lines[:nets_start])
    output.append(f"NETS {len(design.nets) + len(created)} ;")
    for key in design.net_order:
        if key not in nets:
            output.extend(design.net_text(key))
            continue
        entry = nets[key]
        if key in new_wiring:
            elements = entry["elements"] + [via for _, via in entry["carried"]] + new_wiring[key]
            output.extend(net_lines(entry["net"], [element_text(element) for element in joined((geometry, routed_geometry), elements)]))
        else:
            texts = [element_text(element) for element in entry["elements"] + [via for _, via in entry["carried"]]]
            output.extend(net_lines(entry["net"], texts))
    for key in created:
        entry = nets[key]
        elements = [via for _, via in entry["carried"]] + new_wiring.get(key, [])
        output.extend(net_lines(entry["net"], [element_text(element) for element in joined((geometry, routed_geometry), elements)]))
    output.extend(lines[nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    for line in report_lines(summary(nets, created, routed)):
        print(f"eco_splice: {line}")
    added = sum(len(elements) for elements in new_wiring.values())
    print(f"eco_splice: {args.out}, {len(nets)} nets changed, {added} routed shapes spliced into {len(routed)} nets")


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO on a routed DEF: scratch DEF for the router and splice.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scratch", "splice"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="design", required=True, help="routed DEF of the release")
        command.add_argument("--changes", required=True)
        command.add_argument("--lef", action="append", required=True, help="technology LEF first")
    commands.choices["scratch"].add_argument("--scratch", required=True, help="DEF for the router")
    commands.choices["scratch"].add_argument("--changed", required=True, help="JSON list of the changed nets")
    commands.choices["scratch"].add_argument("--nets", required=True, help="names of the nets to route, one a line")
    commands.choices["splice"].add_argument("--routed", required=True, help="the router's DEF of the scratch session")
    commands.choices["splice"].add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        scratch(args) if args.command == "scratch" else splice(args)
    except SpliceError as error:
        sys.exit(f"eco_splice: error: {error}")


if __name__ == "__main__":
    main()
