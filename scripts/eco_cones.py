#!/usr/bin/env python3
"""Changed register cones between two syntheses of the same design, as a patch for a routed layout."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import Counter

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
BIT = re.compile(r"\\\S+\s|[^,\s]+")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
FUNCTION = re.compile(r"^(.*?)x(?:p?\d+)[A-Za-z]*_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def clean(name):
    return name.strip()


def database_name(name):
    """Name as the layout database keeps it: an escaped identifier keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def function_of(master):
    found = FUNCTION.match(master)
    return found.group(1) if found else master


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as source:
            text = source.read()
        start = text.index(";", text.index("module"))
        body = text[start + 1:text.index("endmodule")]
        self.inputs, self.outputs = set(), set()
        for kind, high, low, names in DECLARATION.findall(body):
            for name in (clean(word) for word in names.split(",")):
                bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in STATEMENT.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in BIT.findall(net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif clean(net):
                    pins[pin] = clean(net)
            self.masters[name] = master
            self.pins[name] = pins
            known = directions.get(master)
            if known is None:
                sys.exit(f"eco_cones: no LEF view of {master} ({name} in {path})")
            for pin, net in pins.items():
                if known.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    def is_register(self, name):
        master = self.masters[name]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def input_pins(self, name):
        known = self.directions[self.masters[name]]
        return sorted(pin for pin in self.pins[name] if known.get(pin) != "OUTPUT")


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1)
                    text = re.sub(r"!\s*(\w+)", r"(~\1)", text)
                    text = re.sub(r"!\s*\(", "~(", text)
                    text = text.replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


PATTERN_BLOCKS = 32
BLOCK_BITS = 256


def leaf_value(key):
    """The same random bits for a leaf of either netlist; in each block a leaf takes its own odds of a one."""
    seed = int.from_bytes(hashlib.sha1(repr(key).encode()).digest()[:8], "big")
    source = random.Random(seed)
    mask = (1 << BLOCK_BITS) - 1
    value = 0
    for block in range(PATTERN_BLOCKS):
        odds = 0 if block < 8 else source.choice((1, 3, 0, -3, -1))
        bits = source.getrandbits(BLOCK_BITS)
        for _ in range(2 * abs(odds) if abs(odds) == 1 else abs(odds)):
            bits &= source.getrandbits(BLOCK_BITS)
        if odds < 0:
            bits = ~bits & mask
        value |= bits << (block * BLOCK_BITS)
    return value


def simulate(netlist, functions):
    """Random patterns on registers, macros and ports, carried through every gate to every net."""
    everything = (1 << (PATTERN_BLOCKS * BLOCK_BITS)) - 1
    found = {}

    def leaf(net):
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("constant", net)
        name, pin = netlist.driver[net]
        if netlist.is_register(name):
            return ("register", name.lstrip("\\"), pin)
        return None

    for start in list(netlist.driver) + list(netlist.inputs):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in found:
                stack.pop()
                continue
            key = leaf(net)
            if key is not None:
                if key[0] == "constant":
                    found[net] = everything if net == "1'b1" else 0
                else:
                    found[net] = leaf_value(key)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            inputs = {p: netlist.pins[name][p] for p in netlist.input_pins(name)}
            waiting = [n for n in inputs.values() if n not in found]
            if waiting:
                if len(stack) > 200000:
                    sys.exit(f"eco_cones: combinational loop through {name}")
                stack.extend(waiting)
                continue
            function = functions.get(netlist.masters[name], {}).get(pin)
            if function is None:
                sys.exit(f"eco_cones: no function for {netlist.masters[name]}/{pin}")
            values = {p: found[n] for p, n in inputs.items()}
            found[net] = eval(function, {}, values) & everything
            stack.pop()
    return found


def structure(netlist):
    """A digest of each net's cone: cell functions, pins and leaves. Equal digests in two netlists mean the same
    logic, which random patterns alone can't promise for a rarely sensitised gate."""
    found = {}

    def leaf(net):
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("constant", net)
        name, pin = netlist.driver[net]
        if netlist.is_register(name):
            return ("register", name.lstrip("\\"), pin)
        return None

    for start in list(netlist.driver) + list(netlist.inputs):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in found:
                stack.pop()
                continue
            key = leaf(net)
            if key is not None:
                found[net] = hashlib.sha1(repr(key).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            inputs = {p: netlist.pins[name][p] for p in netlist.input_pins(name)}
            waiting = [n for n in inputs.values() if n not in found]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((function_of(netlist.masters[name]), pin, sorted((p, found[n]) for p, n in inputs.items())))
            found[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return found


def support(netlist, net, limit):
    """The leaves (ports, registers, constants) of a net's cone, or None past the limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.inputs or current not in netlist.driver:
            leaves.add(current)
        else:
            name, _pin = netlist.driver[current]
            if netlist.is_register(name):
                leaves.add(current)
            else:
                stack.extend(netlist.pins[name][p] for p in netlist.input_pins(name))
        if len(leaves) > limit:
            return None
    return leaves


def leaf_name(netlist, net):
    if net in netlist.inputs or net not in netlist.driver:
        return ("net", net)
    name, pin = netlist.driver[net]
    return ("register", name.lstrip("\\"), pin)


def truth_table(netlist, functions, net, variables):
    """The net's function over every assignment of its leaves, as one integer of 2^n bits."""
    count = len(variables)
    everything = (1 << (1 << count)) - 1
    values = {}
    for net_name in variables:
        index = variables[net_name]
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(0, 1 << count, 1 << (index + 1)):
            pattern |= block << (start + (1 << index))
        values[net_name] = pattern

    def value(current):
        if current in values:
            return values[current]
        key = leaf_name(netlist, current)
        if key in variables:
            values[current] = values[key]
            return values[current]
        if current == "1'b1":
            return everything
        if current == "1'b0" or current not in netlist.driver:
            return 0
        name, pin = netlist.driver[current]
        inputs = {p: value(netlist.pins[name][p]) for p in netlist.input_pins(name)}
        values[current] = eval(functions[netlist.masters[name]][pin], {}, inputs) & everything
        return values[current]

    return value(net)


def same_function(base, eco, functions, base_net, eco_net, limit=16):
    """Exact comparison of two nets over the union of their leaves, where it has at most limit leaves."""
    base_leaves = support(base, base_net, limit)
    eco_leaves = support(eco, eco_net, limit)
    if base_leaves is None or eco_leaves is None:
        return False
    keys = sorted({leaf_name(base, net) for net in base_leaves} | {leaf_name(eco, net) for net in eco_leaves})
    if len(keys) > limit or any(key[0] == "net" and key[1] in ("1'b0", "1'b1") for key in keys):
        keys = [key for key in keys if not (key[0] == "net" and key[1] in ("1'b0", "1'b1"))]
        if len(keys) > limit:
            return False
    variables = {key: index for index, key in enumerate(keys)}
    return truth_table(base, functions, base_net, variables) == truth_table(eco, functions, eco_net, variables)


def endpoints(netlist):
    """Every register, macro and clock gate input that is not a clock, and every output port."""
    points = {}
    for name in netlist.masters:
        if not netlist.is_register(name):
            continue
        for pin in netlist.input_pins(name):
            if pin.upper() in ("CLK",) or pin == "clk":
                continue
            points[(name, pin)] = netlist.pins[name][pin]
    for port in netlist.outputs:
        points[("", port)] = port
    return points


def clock_source(netlist, name):
    """The port or clock gate that clocks a register of the synthesized netlist."""
    net = netlist.pins[name].get("CLK")
    for _ in range(32):
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            break
        driver, _pin = netlist.driver[net]
        if netlist.masters[driver].startswith("ICG"):
            return ("gate", database_name(driver))
        net = netlist.pins[driver].get("A")
    sys.exit(f"eco_cones: no clock source for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", action="append", required=True,
                        help="routed netlist of each revision the patch goes into")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="patch as Tcl data for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    base = Netlist(args.base, directions)
    eco = Netlist(args.eco, directions)
    layouts = [Netlist(path, directions) for path in args.layout]
    functions = read_functions(args.liberty)
    base_signature = simulate(base, functions)
    eco_signature = simulate(eco, functions)

    # base gates of the same structure that every layout still holds with the same function; their outputs can
    # be reused
    base_structure = structure(base)
    eco_structure = structure(eco)
    reusable = {}
    candidates = {}
    for net, (name, pin) in base.driver.items():
        if base.is_register(name):
            continue
        function = function_of(base.masters[name])
        if all(name in layout.masters and function_of(layout.masters[name]) == function for layout in layouts):
            reusable.setdefault(base_structure[net], (name, pin))
            candidates.setdefault(base_signature[net], []).append((net, name, pin))

    # an endpoint has changed where random patterns tell its function apart, or where it reads a new register
    new_registers = sorted(name for name in eco.masters if eco.is_register(name) and name not in base.masters)
    reads_new = set()
    frontier = [net for name in new_registers for pin, net in eco.pins[name].items()
                if eco.directions[eco.masters[name]].get(pin) == "OUTPUT"]
    while frontier:
        net = frontier.pop()
        if net in reads_new:
            continue
        reads_new.add(net)
        for name, _pin in eco.loads.get(net, []):
            if eco.is_register(name):
                continue
            frontier += [out for pin, out in eco.pins[name].items()
                         if eco.directions[eco.masters[name]].get(pin) == "OUTPUT"]
    base_points = endpoints(base)
    changed = []
    for point, net in sorted(endpoints(eco).items()):
        old = base_points.get(point)
        if old is None or base_signature[old] != eco_signature[net] or net in reads_new:
            changed.append(point)
    removed_registers = sorted(name for name in base.masters if base.is_register(name) and name not in eco.masters)
    for name in new_registers + removed_registers:
        for layout in layouts:
            if name in new_registers and name in layout.masters:
                sys.exit(f"eco_cones: new register {name} is already in a layout")
    if removed_registers:
        sys.exit(f"eco_cones: the change removes registers, which this patch does not handle: {removed_registers}")

    # walk each changed cone back to registers, ports and reusable base gates
    cells = {}
    reference = {}

    def refer(net):
        if net in reference:
            return reference[net]
        if net in eco.inputs:
            found = ("port", net)
        elif net not in eco.driver:
            sys.exit(f"eco_cones: net {net} of a changed cone has no driver")
        else:
            name, pin = eco.driver[net]
            if eco.is_register(name) and name in base.masters:
                found = ("pin", database_name(name), pin)
            elif eco.is_register(name):
                found = ("new", database_name(f"eco_{net.lstrip(chr(92))}"))
                visit(name)
            elif eco_structure[net] in reusable and net not in reads_new:
                base_name, base_pin = reusable[eco_structure[net]]
                found = ("pin", database_name(base_name), base_pin)
            elif net not in reads_new and (match := exact_match(net)):
                found = ("pin", database_name(match[0]), match[1])
            else:
                found = ("new", database_name(f"eco_{net.lstrip(chr(92))}"))
                visit(name)
        reference[net] = found
        return found

    # a base gate of another structure is reused only where its function is proved equal over all its leaves
    proved = []

    def exact_match(net):
        for base_net, base_name, base_pin in candidates.get(eco_signature[net], []):
            if same_function(base, eco, functions, base_net, net):
                proved.append((net, base_name))
                return base_name, base_pin
        return None

    def visit(name):
        if name in cells:
            return
        cells[name] = None
        connections = {}
        for pin, net in eco.pins[name].items():
            if eco.is_register(name) and pin == "CLK":
                continue
            if eco.directions[eco.masters[name]].get(pin) == "OUTPUT":
                connections[pin] = ("new", database_name(f"eco_{net.lstrip(chr(92))}"))
                reference[net] = connections[pin]
        for pin in eco.input_pins(name):
            if eco.is_register(name) and pin == "CLK":
                continue
            connections[pin] = refer(eco.pins[name][pin])
        cells[name] = connections

    rewired = []
    for name, pin in changed:
        if name and name not in base.masters:
            visit(name)
            continue
        rewired.append((name, pin, refer(eco.pins[name][pin] if name else pin)))

    def cell_name(name):
        return name if eco.is_register(name) else "eco_" + name.lstrip("\\")

    with open(args.tcl, "w") as out:
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master = eco.masters[name]
            pins = " ".join("%s {%s}" % (pin, " ".join("{%s}" % word for word in cells[name][pin]))
                            for pin in sorted(cells[name]))
            clock = " ".join(clock_source(eco, name)) if eco.is_register(name) else ""
            out.write("  {{%s} %s {%s} {%s}}\n" % (database_name(cell_name(name)), master, pins, clock))
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, ref in rewired:
            out.write("  {{%s} %s {%s}}\n" % (database_name(name) if name else "", pin,
                                              " ".join("{%s}" % word for word in ref)))
        out.write("}\n")

    functions = Counter(function_of(eco.masters[name]) for name in cells)
    with open(args.report, "w") as out:
        out.write(f"changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            state = "new" if name and name not in base.masters else "changed"
            out.write(f"  {state} {name or 'port'} {pin}\n")
        out.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name} clocked from {' '.join(clock_source(eco, name))}\n")
        out.write(f"cells to add: {len(cells)} ({len(cells) - len(new_registers)} gates)\n")
        for function, count in sorted(functions.items()):
            out.write(f"  {function} {count}\n")
        out.write(f"base gates reused at the cone edges: "
                  f"{len({ref for ref in reference.values() if ref[0] == 'pin' and 'DFF' not in ref[1]})}\n")
        out.write(f"base endpoints rewired: {len(rewired)}\n")
        out.write(f"base gates of another structure proved equal and reused: {len(proved)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
