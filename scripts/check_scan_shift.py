#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from check_support import Netlist, Verdict, is_spare, need_file, read_lef, unreadable, write_flavour_models

CHECK = "scan shift"
CHAIN_CLOCKS = {index: "clk" for index in range(7)} | {7: "hclk"}
PASSING = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
CLOCK_PASSING = re.compile(r"(BUF|HB|INV|CKINV|ICG)\w*_ASAP7_75t_(R|L|SL)$")


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            directions = cells.get(master, {}).get("pins", {})
            for pin, nets in pins.items():
                for net in nets:
                    if directions.get(pin) == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.netlist.ports

    def output(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def next_scan_inputs(self, net):
        """Scan inputs behind a net, through buffers and inverters, with the inversions on the way."""
        found = []
        ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_port(current):
                ports.append((current, inversions))
            for name, pin in self.loads.get(current, []):
                master = self.master(name)
                if PASSING.match(master):
                    following = self.output(name, "Y")
                    if following is not None:
                        pending.append((following, inversions + (1 if INVERTING.match(master) else 0)))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append((name, inversions))
        return found, ports

    def clock_port(self, net):
        for _ in range(64):
            if self.is_port(net):
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            master = self.master(name)
            if not CLOCK_PASSING.match(master):
                return None
            pins = self.netlist.instances[name][1]
            source = pins.get("CLK", pins.get("A", []))
            if len(source) != 1:
                return None
            net = source[0]
        return None


def trace(netlist, cells):
    wiring = Connectivity(netlist, cells)
    chains = []
    taken = set()
    for index, clock in CHAIN_CLOCKS.items():
        chain = {"index": index, "clock": clock, "length": 0, "inversions": 0, "first": None, "last": None,
                 "faults": [], "clocks": []}
        net = f"scan_in[{index}]"
        if net not in wiring.loads:
            chain["faults"].append(f"scan_in[{index}] drives nothing")
            chains.append(chain)
            continue
        clocks = set()
        while True:
            following, ports = wiring.next_scan_inputs(net)
            ends = [(port, inversions) for port, inversions in ports if port.startswith("scan_out")]
            if len(following) > 1:
                chain["faults"].append(f"forks after {chain['last'] or 'scan_in'} into {len(following)} scan inputs")
                break
            if following:
                name, inversions = following[0]
                if name in taken:
                    chain["faults"].append(f"reaches {name} a second time")
                    break
                taken.add(name)
                chain["length"] += 1
                chain["inversions"] += inversions + 1
                chain["first"] = chain["first"] or name
                chain["last"] = name
                clocks.add(wiring.clock_port(wiring.output(name, "CLK")) or "none")
                net = wiring.output(name, "QN")
                if net is None:
                    chain["faults"].append(f"{name} has no output net")
                    break
                continue
            if len(ends) != 1 or ends[0][0] != f"scan_out[{index}]":
                chain["faults"].append(f"ends at {[port for port, _inversions in ends] or 'no port'}, not scan_out[{index}]")
            else:
                chain["inversions"] += ends[0][1]
            break
        chain["clocks"] = sorted(clocks)
        if chain["clocks"] != [clock]:
            chain["faults"].append(f"runs on {chain['clocks']}, not {clock}")
        chains.append(chain)
    flops = {name for name, (master, _pins) in netlist.instances.items() if SCAN_FLOP.match(master)}
    used = netlist.used_spares(cells)
    unused = {name for name in flops if is_spare(name) and name not in used}
    loose = sorted(flops - taken - unused, key=lambda name: (name not in used, name))
    return chains, loose, len(unused), sorted(used & flops)


def read_listed(path):
    listed = {}
    with open(path) as source:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            listed[int(words[0])] = {"clock": words[1], "length": int(words[2]),
                                     "first": words[3].replace("\\", ""), "last": words[4].replace("\\", "")}
    return listed


def prepare(args):
    need_file(CHECK, args.netlist)
    need_file(CHECK, args.chains)
    for path in args.lef:
        need_file(CHECK, path)
    os.makedirs(args.folder, exist_ok=True)
    try:
        cells, _sites = read_lef(args.lef)
        netlist = Netlist(args.netlist, args.top)
        listed = read_listed(args.chains)
        chains, loose, spares, used = trace(netlist, cells)
    except (OSError, ValueError) as error:
        unreadable(CHECK, str(error))
    missing = write_flavour_models(netlist.masters(), os.path.join(args.folder, "cell_flavours.v"))
    with open(os.path.join(args.folder, "scan_shift.f"), "w") as plusargs:
        for chain in chains:
            plusargs.write(f"+length{chain['index']}={chain['length']} +invert{chain['index']}={chain['inversions'] % 2}\n")
    with open(os.path.join(args.folder, "scan_shift.json"), "w") as out:
        json.dump({"netlist": args.netlist, "chains": chains, "listed": listed, "loose": loose,
                   "spares": spares, "used_spares": used, "unmodelled": missing}, out, indent=1)
    print(f"{args.netlist}: {len(chains)} chains traced, {sum(chain['length'] for chain in chains)} scan flip-flops")


def judge(args):
    verdict = Verdict(CHECK)
    for level in args.level:
        label, folder = level.split("=", 1)
        trace_path = os.path.join(folder, "scan_shift.json")
        log_path = os.path.join(folder, "scan_shift.log")
        if not os.path.isfile(trace_path) or not os.path.isfile(log_path):
            verdict.item(f"{label} run", False, f"{trace_path} or {log_path} is missing")
            continue
        with open(trace_path) as source:
            traced = json.load(source)
        with open(log_path) as source:
            log = source.read()
        results = {}
        for match in re.finditer(r"^scan shift: chain (\d+) length (\d+) invert (\d+) compared (\d+) wrong (\d+) "
                                 r"unknown (\d+) ones (\d+) first_wrong (-?\d+)$", log, re.M):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        finished = re.search(r"^scan shift: done$", log, re.M) is not None
        verdict.item(f"{label} simulation", finished and not traced["unmodelled"],
                     f"{traced['netlist']}, {'ran to its end' if finished else 'did not finish'}; "
                     f"cells without a model: {traced['unmodelled'] or 'none'}")
        used = traced.get("used_spares")
        verdict.item(f"{label} chained flip-flops", not traced["loose"] and used is not None,
                     f"{len(traced['loose'])} scan flip-flops in no chain {traced['loose'][:3]}, "
                     f"{len(used) if used is not None else '?'} used spare flip-flops {(used or [])[:3]} checked as "
                     f"logic, {traced.get('spares', '?')} unused spare flip-flops left out")
        for chain in traced["chains"]:
            index = chain["index"]
            listed = traced["listed"].get(str(index))
            faults = list(chain["faults"])
            if listed is None:
                faults.append("not in scan_chains.txt")
            elif (listed["clock"], listed["length"], listed["first"], listed["last"]) != \
                    (chain["clock"], chain["length"], chain["first"], chain["last"]):
                faults.append(f"scan_chains.txt lists {listed['length']} on {listed['clock']} "
                              f"from {listed['first']} to {listed['last']}")
            result = results.get(index)
            if result is None:
                faults.append("no simulation result")
            else:
                length, invert, compared, wrong, unknown, ones, first_wrong = result
                if wrong or unknown:
                    faults.append(f"{wrong} wrong and {unknown} unknown bits at scan_out, the first after edge {first_wrong}")
                if compared < 256 or ones == 0 or ones == compared:
                    faults.append("too few bits compared")
            text = (f"{chain['length']} flip-flops on {chain['clock']}, {chain['inversions']} inversions "
                    f"({'inverted' if chain['inversions'] % 2 else 'upright'} at scan_out)")
            if result is not None:
                text += f", {result[2]} bits compared after the chain filled"
            verdict.item(f"{label} chain {index}", not faults, text + ("; " + "; ".join(faults) if faults else ""))
    verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("prepare", help="trace the chains and write the simulation's inputs")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--top", default="greenockite")
    trace_parser.add_argument("--chains", required=True, help="scan_chains.txt of the scan stitch")
    trace_parser.add_argument("--lef", action="append", required=True)
    trace_parser.add_argument("--folder", required=True)
    judge_parser = commands.add_parser("judge", help="judge the traces and the simulation logs")
    judge_parser.add_argument("--level", action="append", required=True, help="LABEL=FOLDER")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
