#!/usr/bin/env python3

import argparse
import re

from check_support import TOKEN, Netlist, Verdict, clean, need_file, read_lef, unreadable

CHECK = "macro clock"
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram_32x46")
# the block's SRAM macros in the specification
MACRO_COUNT = 24
# the gate that the memory wrappers place, chosen for the clock slew limit at the macro's clock pin; the
# flow may swap its threshold flavour, which keeps its drive, so every flavour is accepted
GATE = re.compile(r"ICGx8DC_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
PASSING = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_PASSING = re.compile(r"(BUF|HB|INV|CKINV|ICG)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_PORT = "clk"
SCAN_PORT = "scan_en"


def unread_statements(path, top, netlist):
    """Statements of the top module that the netlist reader would pass over or read only in part."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\bendmodule\b", text, re.S)
    unread = []
    instances = 0
    for number, statement in enumerate(match.group(1).split(";")):
        tokens = TOKEN.findall(statement)
        shown = " ".join(statement.split())[:80]
        if TOKEN.sub(" ", statement).strip():
            unread.append(shown)
        elif not tokens:
            continue
        elif number == 0:
            if tokens[-1] != ")":
                unread.append(shown)
        elif tokens[0] in ("input", "output", "inout", "wire"):
            continue
        elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
            instances += 1
            pins = netlist.instances.get(clean(tokens[1]), (None, {}))[1]
            if not pins or tokens.count(".") != len(pins):
                unread.append(shown)
        else:
            unread.append(shown)
    if instances != len(netlist.instances):
        unread.append(f"{instances} instance statements for {len(netlist.instances)} instance names")
    return unread


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                self.unknown.add(master)
                continue
            directions = cells[master]["pins"]
            for pin, nets in pins.items():
                for net in nets:
                    if directions.get(pin) == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.netlist.ports

    def upstream(self, net, passing):
        """The nets behind a net through the passing cells, each with the inversions from it to the net,
        and what ended the walk."""
        path = [(net, 0)]
        seen = {net}
        inversions = 0
        while True:
            drivers = self.drivers.get(net, [])
            if self.is_port(net) and not drivers:
                return path, f"port {net}"
            if len(drivers) != 1:
                return path, f"{len(drivers)} drivers on {net}"
            name, _pin = drivers[0]
            master = self.master(name)
            if not passing.match(master):
                return path, f"{name} ({master})"
            net = self.net(name, "CLK" if CLOCK_GATE.match(master) else "A")
            if net is None or net in seen:
                return path, f"{name} ({master}) without a single input net"
            seen.add(net)
            inversions += 1 if INVERTING.match(master) else 0
            path.append((net, inversions))

    def from_port(self, net, port, passing):
        """Fault text when a net is not the port itself or an even number of inversions away from it."""
        path, end = self.upstream(net, passing)
        root, inversions = path[-1]
        if end != f"port {port}" or root != port:
            return f"reaches {end} after {len(path) - 1} cells, not {port}"
        if inversions % 2:
            return f"is {port} inverted, {inversions} inversions on the way"
        return None

    def same_signal(self, first, second):
        """The net where two nets meet through buffers and inverter pairs, or None."""
        behind, _end = self.upstream(second, PASSING)
        parities = {net: inversions % 2 for net, inversions in behind}
        path, _end = self.upstream(first, PASSING)
        for net, inversions in path:
            if parities.get(net) == inversions % 2:
                return net
        return None


def judge_macro(wiring, name, gates):
    master, pins = wiring.netlist.instances[name]
    faults = []
    clock = pins.get("clk", [])
    if len(clock) != 1:
        return [f"clk pin has {len(clock)} nets"], None
    clock = clock[0]
    drivers = wiring.drivers.get(clock, [])
    if len(drivers) != 1:
        where = "the port" if wiring.is_port(clock) else "nothing"
        return [f"clk net {clock} has {len(drivers)} drivers" + ("" if drivers else f" (driven by {where})")], None
    gate, pin = drivers[0]
    gate_master = wiring.master(gate)
    if not CLOCK_GATE.match(gate_master):
        _path, behind = wiring.upstream(clock, PASSING)
        return [f"clk net {clock} is driven by {gate} ({gate_master}), not a clock gate; the buffers lead back to "
                f"{behind}"], None
    if not GATE.match(gate_master):
        faults.append(f"gate {gate} is {gate_master}, not an ICGx8DC gate")
    if pin != "GCLK":
        faults.append(f"gate {gate} drives clk from {pin}")
    gates.setdefault(gate, []).append(name)

    loads = wiring.loads.get(clock, [])
    if loads != [(name, "clk")] or wiring.is_port(clock):
        others = [f"{load}/{load_pin}" for load, load_pin in loads if (load, load_pin) != (name, "clk")]
        faults.append(f"GCLK net {clock} has {len(loads)} loads{' and is a port' if wiring.is_port(clock) else ''}"
                      + (f", also {', '.join(others[:3])}" if others else ""))

    enable = wiring.net(gate, "ENA")
    chip_enable = pins.get("ce_in", [])
    meeting = None
    if enable is None or len(chip_enable) != 1:
        faults.append("ENA or ce_in has no single net")
    else:
        meeting = wiring.same_signal(enable, chip_enable[0])
        if meeting is None:
            faults.append(f"ENA net {enable} is not ce_in net {chip_enable[0]} through buffers or inverter pairs")

    scan = wiring.net(gate, "SE")
    fault = "SE has no single net" if scan is None else wiring.from_port(scan, SCAN_PORT, PASSING)
    if fault:
        faults.append(f"SE net {scan} {fault}" if scan else fault)

    clock_in = wiring.net(gate, "CLK")
    fault = "CLK has no single net" if clock_in is None else wiring.from_port(clock_in, CLOCK_PORT, CLOCK_PASSING)
    if fault:
        faults.append(f"CLK net {clock_in} {fault}" if clock_in else fault)

    text = f"{master} on gate {gate} ({gate_master})"
    if meeting is not None:
        text += ", ENA on ce_in" if meeting == enable == chip_enable[0] else f", ENA meets ce_in at {meeting}"
    return faults, text


def judge_level(verdict, label, path, top, cells):
    try:
        netlist = Netlist(path, top)
        unread = unread_statements(path, top, netlist)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        verdict.item(f"{label} netlist", False, f"{path} could not be read: {error}", level=label)
        return
    wiring = Connectivity(netlist, cells)
    verdict.item(f"{label} netlist", not unread and not wiring.unknown,
                 f"{path}, {len(netlist.instances)} instances; {len(unread)} statements unread {unread[:2]}; "
                 f"cells without a LEF: {sorted(wiring.unknown)[:4] or 'none'}", level=label)

    macros = sorted(name for name, (master, _pins) in netlist.instances.items() if master in MACROS)
    gates = {}
    for name in macros:
        faults, text = judge_macro(wiring, name, gates)
        verdict.item(f"{label} {name}", not faults, "; ".join(faults) if faults else text, level=label)

    shared = {gate: names for gate, names in gates.items() if len(names) > 1}
    counts = {master: sum(1 for name in macros if netlist.instances[name][0] == master) for master in MACROS}
    verdict.item(f"{label} macros", len(macros) == MACRO_COUNT and len(gates) == len(macros) and not shared,
                 f"{len(macros)} macros (exactly {MACRO_COUNT}: "
                 + ", ".join(f"{count} {master}" for master, count in counts.items())
                 + f"), {len(gates)} distinct clock gates on their clk pins"
                 + (f", shared: {', '.join(f'{gate} by {len(names)}' for gate, names in sorted(shared.items()))}"
                    if shared else ""), level=label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=NETLIST")
    parser.add_argument("--top", default="greenockite")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in args.lef:
        need_file(CHECK, path)
    try:
        cells, _sites = read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        unreadable(CHECK, str(error))
    verdict = Verdict(CHECK)
    for entry in args.netlist:
        label, path = entry.split("=", 1)
        need_file(CHECK, path)
        judge_level(verdict, label, path, args.top, cells)
    verdict.finish()


if __name__ == "__main__":
    main()
