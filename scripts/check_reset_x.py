#!/usr/bin/env python3

import argparse
import os
import re

from check_support import Netlist, Verdict, need_file, unreadable, write_flavour_models

CHECK = "reset x"
# the control outputs; scan_out carries the last register of each chain, a data register without reset,
# so it is printed but not judged
OUTPUTS = ["tone_ready", "report_valid", "report_last", "ahb_hreadyout", "ahb_hresp", "irq"]
RESULT = re.compile(r"^reset x: output (\S+) clock (\w+) samples (\d+) unknown (\d+) first_unknown_ns ([0-9.]+) "
                    r"at_release (\S) last (\S)$", re.M)


def models(args):
    need_file(CHECK, args.netlist)
    try:
        masters = Netlist(args.netlist, args.top).masters()
    except (OSError, ValueError) as error:
        unreadable(CHECK, str(error))
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    missing = write_flavour_models(masters, args.out)
    if missing:
        unreadable(CHECK, f"the kit has no model of {missing[:4]}")


def judge(args):
    verdict = Verdict(CHECK)
    for run in args.run:
        label, log_path = run.split("=", 1)
        if not os.path.isfile(log_path):
            verdict.item(f"{label} simulation", False, f"{log_path} is missing")
            continue
        with open(log_path) as source:
            log = source.read()
        window = re.search(r"^reset x: released at ([0-9.]+) ns, watched ([0-9.]+) ns$", log, re.M)
        finished = re.search(r"^reset x: done$", log, re.M) is not None and window is not None
        verdict.item(f"{label} simulation", finished,
                     f"resets released at {window.group(1)} ns and watched for {window.group(2)} ns" if finished
                     else f"{log_path} did not reach its end")
        results = {match.group(1): match for match in RESULT.finditer(log)}
        for name in OUTPUTS:
            match = results.get(name)
            if match is None:
                verdict.item(f"{label} {name}", False, "no result in the log")
                continue
            samples, unknown = int(match.group(3)), int(match.group(4))
            text = (f"{samples} samples on {match.group(2)}, {unknown} unknown; "
                    f"{match.group(6)} as the resets rose, {match.group(7)} at the end")
            if unknown:
                text += f"; first unknown at {match.group(5)} ns"
            verdict.item(f"{label} {name}", finished and samples > 0 and unknown == 0, text)
    verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models_parser = commands.add_parser("models", help="write the models of a netlist's LVT and SLVT cells")
    models_parser.add_argument("--netlist", required=True)
    models_parser.add_argument("--top", default="greenockite")
    models_parser.add_argument("--out", required=True)
    judge_parser = commands.add_parser("judge", help="judge the simulation logs")
    judge_parser.add_argument("--run", action="append", required=True, help="LABEL=LOG of one simulation")
    args = parser.parse_args()
    if args.command == "models":
        models(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
