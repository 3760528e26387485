#!/usr/bin/env python3
"""Metal-only ECO on spare cells: resolves the spare recipe against each revision's routed netlist, checks the
patched netlists against the synthesis of the changed RTL by simulation, and writes each revision's change
list, scan chain description and report.

Recipe lines (eco/spares.txt):
    gate NAME CELL CLUSTER PIN=SOURCE ...   a spare gate of the cluster takes these inputs (others stay tied);
                                            CLUSTER:N takes the cluster's spare of that number
    flop NAME CLUSTER REGISTER PIN=SOURCE   a spare SDFHx1 stands for the register of the changed RTL
    drive INSTANCE PIN NAME                 the pin leaves its net for the output of NAME
    loads NET NAME                          every load of NET moves to the output of NAME
    chain NAME                              the flop joins the clk scan chain link nearest to it
A SOURCE is a gate or flop NAME, a net of the routed netlist (a synthesis name that both revisions keep),
d:INSTANCE (the net on its D pin now), se:INSTANCE (the net on its SE pin) or near:NET (the net of the same
function, by simulation, that lies nearest to the spare).
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
BIT = re.compile(r"\\\S+\s|[^,\s]+")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFERING = re.compile(r"^(BUF|HB)")
OUTPUT_PINS = {"Y": None, "QN": None}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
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


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = re.sub(r"!\s*(\w+)", r"(~\1)", found.group(1))
                    text = re.sub(r"!\s*\(", "~(", text).replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def read_places(path):
    """Instance origins of a DEF, in um."""
    with open(path) as source:
        text = source.read()
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    places = {}
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        places[found.group(1).replace("\\", "")] = (int(found.group(3)) / 1000, int(found.group(4)) / 1000)
    return places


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
        self.masters, self.pins = {}, {}
        self.directions = directions
        for master, name, connections in STATEMENT.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    for index, bit in enumerate(reversed(BIT.findall(net[1:-1]))):
                        pins[f"{pin}[{index}]"] = clean(bit)
                elif clean(net):
                    pins[pin] = clean(net)
            if master not in directions:
                sys.exit(f"eco_spares: no LEF view of {master} ({name} in {path})")
            self.masters[name] = master
            self.pins[name] = pins
        self.index()

    def index(self):
        self.driver, self.loads = {}, {}
        for name, pins in self.pins.items():
            known = self.directions[self.masters[name]]
            for pin, net in pins.items():
                if known.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.masters[name]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def input_pins(self, name):
        known = self.directions[self.masters[name]]
        return sorted(pin for pin in self.pins[name] if known.get(pin) != "OUTPUT")


PATTERN_BLOCKS = 48
BLOCK_BITS = 256
EVERYTHING = (1 << (PATTERN_BLOCKS * BLOCK_BITS)) - 1

# blocks 32 to 47 hold an AHB-Lite transfer in the register page with a legal size, which random bits
# reach too rarely to tell a register decode apart
AHB_TRANSFER = {**{f"ahb_haddr[{bit}]": 0 for bit in (0, 1, *range(5, 16))}, "ahb_hsize[0]": 0,
                "ahb_hsize[1]": 1, "ahb_hsize[2]": 0, "ahb_htrans[1]": 1, "ahb_hsel": 1, "ahb_hready": 1}


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha1(repr(key).encode()).digest()[:8], "big")
    source = random.Random(seed)
    mask = (1 << BLOCK_BITS) - 1
    value = 0
    for block in range(PATTERN_BLOCKS):
        odds = 0 if block < 8 else source.choice((1, 3, 0, -3, -1))
        bits = source.getrandbits(BLOCK_BITS)
        for _ in range(abs(odds)):
            bits &= source.getrandbits(BLOCK_BITS)
        if odds < 0:
            bits = ~bits & mask
        if block >= 32 and key[0] == "port" and key[1] in AHB_TRANSFER:
            bits = mask if AHB_TRANSFER[key[1]] else 0
        value |= bits << (block * BLOCK_BITS)
    return value


def simulate(netlist, functions, aliases):
    """Random patterns on registers, macros and ports, carried through every gate; aliases name a register as
    the changed RTL's synthesis does."""
    found = {}

    def leaf(net):
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("constant", net)
        name, pin = netlist.driver[net]
        if netlist.is_register(name):
            return ("register", aliases.get(name, name), pin)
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
                found[net] = (EVERYTHING if net == "1'b1" else 0) if key[0] == "constant" else leaf_value(key)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            inputs = {p: netlist.pins[name][p] for p in netlist.input_pins(name)}
            waiting = [n for n in inputs.values() if n not in found]
            if waiting:
                if len(stack) > 200000:
                    sys.exit(f"eco_spares: combinational loop through {name}")
                stack.extend(waiting)
                continue
            function = functions.get(netlist.masters[name], {}).get(pin)
            if function is None:
                sys.exit(f"eco_spares: no function for {netlist.masters[name]}/{pin}")
            found[net] = eval(function, {}, {p: found[n] for p, n in inputs.items()}) & EVERYTHING
            stack.pop()
    return found


def endpoints(netlist, aliases):
    points = {}
    for name in netlist.masters:
        if not netlist.is_register(name):
            continue
        for pin in netlist.input_pins(name):
            if pin in ("CLK", "clk", "SE", "SI"):
                continue
            points[(aliases.get(name, name), pin)] = netlist.pins[name][pin]
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("", port)] = port
    return points


def read_recipe(path):
    items = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind = words[0]
            shapes = {"gate": 4, "flop": 4, "drive": 4, "loads": 3, "chain": 2}
            if kind not in shapes or len(words) < shapes[kind]:
                sys.exit(f"eco_spares: {path}:{number}: can't read '{line.strip()}'")
            items.append((number, words))
    return items


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Revision:
    def __init__(self, label, netlist, places):
        self.label = label
        self.netlist = netlist
        self.places = places
        self.changes = []
        self.new_nets = []

    def place_of_net(self, net):
        driver = self.netlist.driver.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]]
        for name, _pin in self.netlist.loads.get(net, []):
            if name in self.places:
                return self.places[name]
        return None

    def connect(self, instance, pin, net):
        self.netlist.pins[instance][pin] = net
        self.changes.append((instance, pin, net))


def apply_recipe(recipe, revisions, functions, signatures, report):
    """Spares are chosen by name in the first revision's netlist; every revision takes the same names."""
    first = revisions[0]
    taken = set()
    chosen = {}
    kinds = {}
    for _number, words in recipe:
        if words[0] in ("gate", "flop"):
            name = words[1]
            if words[0] == "gate":
                cell, cluster = words[2], words[3]
            else:
                cell, cluster = "SDFHx1", words[2]
            cluster, _, index = cluster.partition(":")
            prefix = f"spare_{cluster}_{cell.lower()}_"
            free = sorted(instance for instance in first.netlist.masters
                          if instance.startswith(prefix) and instance not in taken
                          and (not index or instance == prefix + index))
            if not free:
                sys.exit(f"eco_spares: no free {cell} left in cluster {cluster} for {name}")
            for revision in revisions:
                if free[0] not in revision.netlist.masters:
                    sys.exit(f"eco_spares: spare {free[0]} is missing in the {revision.label} revision")
            chosen[name] = free[0]
            kinds[name] = words[0]
            taken.add(free[0])
    output_pin = {name: ("QN" if kinds[name] == "flop" else "Y") for name in chosen}
    aliases = {chosen[words[1]]: words[3] for _n, words in recipe if words[0] == "flop"}

    for revision in revisions:
        netlist = revision.netlist
        for name, instance in chosen.items():
            net = f"eco_{name}"
            if net in netlist.driver or net in netlist.loads:
                sys.exit(f"eco_spares: net {net} already exists in the {revision.label} revision")
            revision.new_nets.append(net)
            revision.connect(instance, output_pin[name], net)

        def source(text, near_instance):
            if text in chosen:
                return f"eco_{text}"
            if text.startswith("d:") or text.startswith("se:"):
                kind, instance = text.split(":", 1)
                pins = netlist.pins.get(instance)
                if pins is None:
                    sys.exit(f"eco_spares: no instance {instance} in the {revision.label} revision")
                return pins["D" if kind == "d" else "SE"]
            if text.startswith("near:"):
                reference = text[5:]
                if reference not in signatures[0]:
                    sys.exit(f"eco_spares: no net {reference} in the first revision")
                wanted = signatures[0][reference]
                spot = revision.places[near_instance]
                candidates = [net for net, value in signatures[revisions.index(revision)].items()
                              if value == wanted and net in netlist.driver
                              and not netlist.masters[netlist.driver[net][0]].startswith("TIE")
                              and not all(pin == "SI" for _i, pin in netlist.loads.get(net, []))
                              and revision.place_of_net(net) is not None]
                if not candidates:
                    sys.exit(f"eco_spares: no net like {reference} in the {revision.label} revision")
                return min(candidates, key=lambda net: (distance(revision.place_of_net(net), spot), net))
            if text not in netlist.driver:
                sys.exit(f"eco_spares: no driven net {text} in the {revision.label} revision")
            return text

        for number, words in recipe:
            kind = words[0]
            if kind in ("gate", "flop"):
                instance = chosen[words[1]]
                for assignment in words[4:]:
                    pin, text = assignment.split("=", 1)
                    if pin not in netlist.pins[instance] or pin == output_pin[words[1]]:
                        sys.exit(f"eco_spares: line {number}: {instance} has no input {pin}")
                    revision.connect(instance, pin, source(text, instance))
            elif kind == "drive":
                instance, pin, name = chosen.get(words[1], words[1]), words[2], words[3]
                if instance not in netlist.pins or pin not in netlist.pins[instance]:
                    sys.exit(f"eco_spares: line {number}: no pin {instance}/{pin} in the {revision.label} revision")
                revision.connect(instance, pin, f"eco_{name}")
            elif kind == "loads":
                net, name = words[1], words[2]
                loads = [(i, p) for i, p in netlist.loads.get(net, []) if i != chosen[name]]
                if not loads:
                    sys.exit(f"eco_spares: line {number}: net {net} has no load to move")
                for instance, pin in loads:
                    revision.connect(instance, pin, f"eco_{name}")
            netlist.index()
    return chosen, aliases


def trace_chains(netlist):
    """Each scan flip-flop's predecessor in its chain, through buffers and delay cells."""
    previous = {}
    for name in netlist.masters:
        if not netlist.masters[name].startswith("SDF"):
            continue
        net = netlist.pins[name].get("SI")
        for _ in range(16):
            driver = netlist.driver.get(net)
            if driver is None:
                previous[name] = ("port", net)
                break
            source, _pin = driver
            if netlist.masters[source].startswith("SDF"):
                previous[name] = ("flop", source)
                break
            if BUFFERING.match(netlist.masters[source]) or netlist.masters[source].startswith("INV"):
                net = netlist.pins[source]["A"]
                continue
            previous[name] = ("tie", source)
            break
    return previous


def stitch(recipe, revisions, chosen, chain_rows):
    """A used spare flop joins the clk chain link whose next flop lies nearest to it in both revisions."""
    stitched = []
    for _number, words in recipe:
        if words[0] != "chain":
            continue
        spare = chosen[words[1]]
        first = revisions[0].netlist
        clk_heads = {row[3] for row in chain_rows if row[1] == "clk"}
        previous = trace_chains(first)
        chain_of = {}
        for head in clk_heads:
            following = {}
            for name, (kind, source) in previous.items():
                if kind == "flop":
                    following[source] = name
            name, index = head, 0
            while name and name not in chain_of:
                chain_of[name] = head
                name = following.get(name)
        candidates = [name for name, head in chain_of.items()
                      if previous.get(name, ("",))[0] == "flop" and name != spare
                      and all(name in revision.places for revision in revisions)]
        best = min(candidates, key=lambda name: (sum(distance(revision.places[name], revision.places[spare])
                                                     for revision in revisions), name))
        for revision in revisions:
            netlist = revision.netlist
            revision.connect(spare, "SI", netlist.pins[best]["SI"])
            revision.connect(spare, "SE", netlist.pins[best]["SE"])
            revision.connect(best, "SI", netlist.pins[spare]["QN"])
            netlist.index()
        stitched.append((spare, best, chain_of[best]))
    return stitched


def write_netlist(source_path, revision, path):
    """The routed netlist with the recipe's connections, for a proof before routing."""
    with open(source_path) as source:
        text = source.read()
    by_instance = {}
    for instance, pin, net in revision.changes:
        by_instance.setdefault(instance, {})[pin] = net

    def escaped(net):
        return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else "\\" + net + " "

    def rewrite(found):
        master, name, connections = found.group(1), clean(found.group(2)), found.group(3)
        pins = by_instance.get(name)
        if not pins:
            return found.group(0)
        present = {pin for pin, _net in CONNECTION.findall(connections)}
        body = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in revision.netlist.pins[name].items())
        missing = set(pins) - present - set(revision.netlist.pins[name])
        if missing:
            sys.exit(f"eco_spares: can't write pins {sorted(missing)} of {name}")
        return f" {master} {found.group(2).strip()} ( {body} );"

    text = STATEMENT.sub(rewrite, text)
    declarations = "".join(f" wire {net};\n" for net in revision.new_nets)
    start = text.index(";", text.index("module")) + 1
    with open(path, "w") as out:
        out.write(text[:start] + "\n" + declarations + text[start:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--eco", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--revision", action="append", required=True,
                        help="LABEL=ROUTED_NETLIST:ROUTED_DEF:OUTPUT_FOLDER, first revision first")
    parser.add_argument("--chains", required=True, help="scan chain description of the release's layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_functions(args.liberty)
    recipe = read_recipe(args.recipe)
    revisions, folders, netlist_paths = [], [], []
    for text in args.revision:
        label, paths = text.split("=", 1)
        netlist_path, def_path, folder = paths.split(":")
        revisions.append(Revision(label, Netlist(netlist_path, directions), read_places(def_path)))
        folders.append(folder)
        netlist_paths.append(netlist_path)
    chain_rows = []
    with open(args.chains) as source:
        for line in source:
            words = line.split("\t")
            if len(words) == 5:
                chain_rows.append([words[0], words[1], int(words[2]), words[3].replace("\\", ""),
                                   words[4].strip().replace("\\", "")])
    if not chain_rows:
        sys.exit(f"eco_spares: no chains read from {args.chains}")

    signatures = [simulate(revision.netlist, functions, {}) for revision in revisions]
    chosen, aliases = apply_recipe(recipe, revisions, functions, signatures, None)
    stitched = stitch(recipe, revisions, chosen, chain_rows)

    eco = Netlist(args.eco, directions)
    eco_points = endpoints(eco, {})
    eco_values = simulate(eco, functions, {})
    failed = False
    for revision, folder in zip(revisions, folders):
        values = simulate(revision.netlist, functions, aliases)
        points = endpoints(revision.netlist, aliases)
        differ = sorted(f"{name}/{pin}" for (name, pin), net in points.items()
                        if (name, pin) in eco_points and values[net] != eco_values[eco_points[(name, pin)]])
        missing = sorted(f"{name}/{pin}" for name, pin in eco_points if (name, pin) not in points)
        used = sorted(set(chosen.values()))
        write_netlist(netlist_paths[revisions.index(revision)], revision, f"{folder}/eco_netlist.v")
        with open(f"{folder}/eco_changes.txt", "w") as out:
            for net in revision.new_nets:
                out.write(f"net {net}\n")
            for instance, pin, net in revision.changes:
                out.write(f"connect {instance} {pin} {net}\n")
        rows = [list(row) for row in chain_rows]
        for spare, after, head in stitched:
            for row in rows:
                if row[3] == head:
                    row[2] += 1
        with open(f"{folder}/scan_chains.txt", "w") as out:
            for row in rows:
                escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
                out.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{escape(row[3])}\t{escape(row[4])}\n")
        summary = {"revision": revision.label, "spares": {name: chosen[name] for name in chosen},
                   "registers": aliases, "stitched": [{"spare": s, "before": a, "chain_head": h}
                                                      for s, a, h in stitched],
                   "connections": len(revision.changes), "new_nets": revision.new_nets,
                   "differing_endpoints": differ, "missing_endpoints": missing,
                   "places": {chosen[name]: revision.places[chosen[name]] for name in chosen}}
        with open(f"{folder}/eco_spares.json", "w") as out:
            json.dump(summary, out, indent=1)
        print(f"{revision.label}: {len(used)} spares used, {len(revision.changes)} pin connections, "
              f"{len(differ)} endpoints differ from the changed RTL's synthesis, {len(missing)} missing")
        for point in differ[:20] + missing[:20]:
            print(f"  {point}")
        failed = failed or bool(differ or missing)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
