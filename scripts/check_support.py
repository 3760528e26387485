import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
# spare cells of the flow's spare stage (spare_prefix in the flow settings) have their inputs tied and their
# outputs open until a later change uses them; the checks leave out only the spares still unused
SPARE_PREFIX = "spare_"
TIE_CELL = re.compile(r"TIE(LO|HI)")


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def used_spares(instances, kind, ports=()):
    """Names of the spare cells that a change has put to use.

    instances maps each cell to (master, {pin: net}), kind(master, pin) gives "input", "clock" or "output"
    for a pin, and ports holds the nets of the block's ports. A spare is used when a data input is on a net
    that no tie cell drives, or when an output drives a port or a cell other than an unused spare. The clock
    pin never counts, because the spare stage puts every spare flip-flop on clk, and the loads of a spare
    tie cell count only where they are logic or used spares.
    """
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if kind(master, pin) == "output":
                drivers.setdefault(net, []).append(master)
            elif kind(master, pin) in ("input", "clock"):
                loads.setdefault(net, []).append(name)
    ports = set(ports)

    def tied(net):
        return net not in ports and bool(drivers.get(net)) and all(TIE_CELL.match(master) for master in drivers[net])

    spares = [name for name in instances if is_spare(name)]
    for name in spares:
        master, pins = instances[name]
        unknown = [pin for pin, net in pins.items() if net is not None and kind(master, pin) is None]
        if unknown:
            raise ValueError(f"spare {name} ({master}) has pins {unknown} of no known direction")
    used = set()
    for name in spares:
        master, pins = instances[name]
        if any(kind(master, pin) == "input" and net is not None and not tied(net) for pin, net in pins.items()):
            used.add(name)

    # a spare that drives a used spare has that spare's input on a net without a tie, so one pass is enough
    driving = set()
    for name in spares:
        master, pins = instances[name]
        for pin, net in pins.items():
            if name in used or net is None or kind(master, pin) != "output":
                continue
            if net in ports or any(not is_spare(load) or load in used for load in loads.get(net, [])):
                driving.add(name)
    return used | driving


def lef_kind(cells):
    """kind(master, pin) for used_spares from the cells of read_lef."""
    def kind(master, pin):
        cell = cells.get(master, {})
        if pin in cell.get("clocks", ()):
            return "clock"
        direction = cell.get("pins", {}).get(pin, "")
        return {"INPUT": "input", "OUTPUT": "output"}.get(direction)
    return kind


def read_def_connectivity(path):
    """Cells and port nets of a DEF: ({cell: (master, {pin: net})}, port nets)."""
    instances = {}
    ports = set()
    section = None
    with open(path) as source:
        text = source.read()
    for statement in text.split(";"):
        words = statement.split()
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section is None or words[0] != "-":
            continue
        if section == "COMPONENTS":
            instances[clean_def(words[1])] = (words[2], {})
        elif section == "NETS":
            net = clean_def(words[1])
            index = 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                cell, pin = clean_def(words[index + 1]), words[index + 2]
                if cell == "PIN":
                    ports.add(net)
                elif cell in instances:
                    instances[cell][1][pin] = net
                else:
                    raise ValueError(f"{path}: net {net} names {cell}, which is no component")
                index += 4
    if not instances:
        raise ValueError(f"{path} has no components")
    return instances, ports


def clean_def(name):
    return name.replace("\\", "")


class Verdict:
    """Result lines of one check; any failed item, or anything unread, fails the check.

    An item given a level may be listed as open in the pending list that CHECK_PENDING names, under the key
    CHECK_SET:CHECK:LEVEL, CHECK_SET being the set of project checks that runs it (project-checks or
    eco-checks). The check then ends OPEN (exit 0) when every failed item is so listed, and FAIL when any
    failed item is not, when a row of its own names a level whose items all passed or were not judged, or
    when such a row can't be read.
    """

    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.items = 0
        self.failed_labels = []
        self.levels = {}

    def item(self, label, good, text, level=None):
        print(f"{'PASS' if good else 'FAIL'}  {label}: {text}")
        self.items += 1
        if level is not None:
            self.levels.setdefault(level, []).append(good)
        if not good:
            self.failed += 1
            self.failed_labels.append((label, level))

    def note(self, text):
        print(f"      {text}")

    def pending_rows(self):
        """Rows of the pending list for this check and set: {level: (key, reason)}, and unread rows."""
        path = os.environ.get("CHECK_PENDING", "")
        check_set = os.environ.get("CHECK_SET", "")
        if not path or not check_set:
            return {}, []
        if not os.path.isfile(path):
            return {}, [f"{path}: no such pending list"]
        rows = {}
        unread = []
        prefix = f"{check_set}:{self.name.replace(' ', '_')}"
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split(None, 1)
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key != prefix and not key.startswith(prefix + ":"):
                    continue
                parts = key.split(":")
                reason = words[1].strip() if len(words) > 1 else ""
                if len(parts) != 3 or not parts[2] or not reason:
                    unread.append(f"{path}:{number}: '{line.strip()}' is not CHECK_SET:CHECK:LEVEL and a reason")
                    continue
                rows[parts[2]] = (key, reason)
        return rows, unread

    def finish(self):
        if self.items == 0:
            print(f"{self.name}: FAIL, nothing was judged")
            sys.exit(1)
        rows, unread = self.pending_rows()
        for text in unread:
            print(f"FAIL  pending: {text}")
        stale = [key for level, (key, _) in sorted(rows.items())
                 if level not in self.levels or all(self.levels[level])]
        for key in stale:
            print(f"FAIL  pending: {key} names no failed item of this check; remove the row")
        unlisted = [label for label, level in self.failed_labels if level not in rows]
        if unread or stale or unlisted:
            print(f"{self.name}: FAIL, {self.failed} of {self.items} items failed"
                  + (f", {len(unlisted)} of them not on the pending list" if rows and unlisted else "")
                  + (f", {len(unread) + len(stale)} pending rows wrong" if unread or stale else ""))
            sys.exit(1)
        if self.failed:
            for label, level in self.failed_labels:
                key, reason = rows[level]
                print(f"OPEN  {label}: listed as {key}: {reason}")
            print(f"{self.name}: OPEN, {self.failed} of {self.items} items failed, each listed in the pending list")
            sys.exit(0)
        print(f"{self.name}: PASS, {self.items} items")


def unreadable(name, text):
    print(f"FAIL  input: {text}")
    print(f"{name}: FAIL, an input could not be read")
    sys.exit(1)


def need_file(name, path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        unreadable(name, f"{path} is missing or empty")
    return path


def read_lef(paths):
    """Cells of the LEF files: size, class and pin directions."""
    cells = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}, "clocks": set()}
                    cells[words[1]] = macro
                elif macro is None and words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif macro is None and site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is not None and pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE" and words[1].rstrip(";") == "CLOCK":
                    macro.setdefault("clocks", set()).add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and pin is None and words[1] in cells and cells[words[1]] is macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return cells, sites


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.:;]")


def clean(name):
    """A net or instance name without the escape and its closing blank."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Structural Verilog as the layout tools write it: one flat module of cell instances."""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.instances = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        found = False
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            if match.group(1) == top:
                self._read_module(match.group(2))
                found = True
        if not found:
            raise ValueError(f"no module {top} in {path}")
        if not self.instances:
            raise ValueError(f"module {top} in {path} has no instances")

    def _read_module(self, body):
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                width = 1
                index = 1
                if len(tokens) > 4 and tokens[1] == "[":
                    width = abs(int(tokens[2]) - int(tokens[4])) + 1
                    index = 6
                for token in tokens[index:]:
                    if token != ",":
                        self.ports[clean(token)] = (head, width)
                continue
            if head in ("wire", "assign", "supply0", "supply1") or len(tokens) < 3 or tokens[2] != "(":
                continue
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and index + 2 < len(tokens):
                    pin = tokens[index + 1]
                    depth = 0
                    nets = []
                    cursor = index + 2
                    while cursor < len(tokens):
                        token = tokens[cursor]
                        if token in "({":
                            depth += 1
                        elif token in ")}":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in (",",):
                            nets.append(clean(token))
                        cursor += 1
                    pins[pin] = nets
                    index = cursor + 1
                else:
                    index += 1
            self.instances[clean(tokens[1])] = (head, pins)

    def masters(self):
        counts = {}
        for master, _pins in self.instances.values():
            counts[master] = counts.get(master, 0) + 1
        return counts

    def used_spares(self, cells):
        instances = {name: (master, {pin: nets[0] if len(nets) == 1 else None for pin, nets in pins.items()})
                     for name, (master, pins) in self.instances.items()}
        nets = {net for _master, pins in instances.values() for net in pins.values() if net is not None}
        ports = {net for net in nets if re.sub(r"\[\d+\]$", "", net) in self.ports}
        return used_spares(instances, lef_kind(cells), ports)


def kit_models():
    """The kit's behavioural cell models, read where they lie."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise ValueError(f"no cell models in {folder}")
    return files


def write_flavour_models(masters, path):
    """The kit models only the RVT cells; an LVT or SLVT cell has the same function, so it is modelled by a
    module of its own name around the RVT model."""
    headers = {}
    for model in kit_models():
        with open(model) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            ports = [port.strip() for port in match.group(2).split(",")]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            headers[match.group(1)] = [(port, directions.get(port)) for port in ports]
    lines = []
    missing = []
    for master in sorted(masters):
        match = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if not match:
            continue
        base, flavour = match.groups()
        if base not in headers or any(direction is None for _port, direction in headers[base]):
            missing.append(master)
            continue
        if flavour == "R":
            continue
        ports = headers[base]
        lines.append(f"module {master} ({', '.join(port for port, _direction in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _direction in ports)
        lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as out:
        out.write("// generated by scripts/check_support.py: LVT and SLVT cells around the kit's RVT models\n")
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(lines))
    return missing
