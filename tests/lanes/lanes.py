#!/usr/bin/env python3
"""The testbench's runs at LANES = 3: design descriptions for its mutants and for the aimed sweep, and the verdict.

  lanes.py names                      the mutants, one a line
  lanes.py mutate NAME --out DIR      DIR/rtl holds the RTL with mutant NAME, DIR/design.json points at it
  lanes.py aimed --out DIR            DIR/tb holds the testbench with tests/lanes/aimed_sweep.patch applied, and
                                      DIR/design.json the ahb run alone on it
  lanes.py judge FOLDER               reads FOLDER/base, FOLDER/aimed and FOLDER/mutant_NAME, each a folder of
                                      four-state runs (runs.txt and runN.log), and prints the verdict

The base runs must each end BENCH PASS, but for a run in MISSES, which must end BENCH FAIL with every error line
matching one of its patterns. The aimed run must pass. Each mutant in MUTANTS must fail at least one run: a run
that passes on the base RTL and fails, or a listed miss that passes or shows an error other than its listed ones.
Each change in EQUIVALENT, argued to be invisible at every output, must fail no run in that sense. A missing folder,
list or log, a run without a verdict, a run list other than the base's, or a mutation whose text is not found
exactly once, fails the whole.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
DESIGN = ROOT / "design.json"
PATCH = ROOT / "tests" / "lanes" / "aimed_sweep.patch"

# runs of the testbench that fail at LANES = 3 on the current RTL, with the error lines that they may show and why
MISSES = [
    {
        "run": "+test=ahb +case=tests/cases_1_1/overflow.hex",
        "errors": [r"status timing: \d+ starts of the copy explain the reads' wait states, one expected$"],
        "reason": "the status-timing sweep at 904.2 ps ends its added slots with two starts of the slot copy, "
                  "four clk edges apart, that each explain all of its reads: it places its reads by phase, and no "
                  "read that could tell the two apart met the earlier start's first copy read",
    },
]

# name, file, text, replacement: one-line changes of the code that only LANES = 3 elaborates (the descrambler's
# three-lane word assembly and the phase recursion's three-lane step) and of the lane count
MUTANTS = [
    ("slot_written_past_total", "rtl/descrambler.sv",
     "assign write = !offset[3] && offset[2:0] < total;",
     "assign write = !offset[3] && offset[2:0] <= total;"),
    ("full_at_five", "rtl/descrambler.sv",
     "assign full = level >= 4'd4;",
     "assign full = level > 4'd4;"),
    ("spill_count_one_more", "rtl/descrambler.sv",
     "spill_count <= full ? 2'(level - 4'd4) : 2'd0;",
     "spill_count <= full ? 2'(level - 4'd3) : 2'd0;"),
    ("spill_source_one_early", "rtl/descrambler.sv",
     "assign source = 3'd4 - {1'b0, fill} + 3'(index);",
     "assign source = 3'd3 - {1'b0, fill} + 3'(index);"),
    ("arriving_one_short", "rtl/descrambler.sv",
     "arriving = 3'(lane + 1);",
     "arriving = 3'(lane);"),
    ("no_emit_while_ending", "rtl/descrambler.sv",
     "assign emit = full || sample_last || ending;",
     "assign emit = full || sample_last;"),
    ("fill_kept_at_last", "rtl/descrambler.sv",
     "fill <= emit ? 2'd0 : level[1:0];",
     "fill <= full ? 2'd0 : level[1:0];"),
    ("step_of_eight_c", "rtl/zc_phase.sv",
     "assign second = loading ? (factor_bit ? c : 32'd0) : {c[28:0], 3'b000};",
     "assign second = loading ? (factor_bit ? c : 32'd0) : {c[29:0], 2'b00};"),
    ("step_without_c", "rtl/zc_phase.sv",
     "assign third = loading ? 32'd0 : c;",
     "assign third = 32'd0;"),
    ("step_carry_term_lost", "rtl/zc_phase.sv",
     "assign carry = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]), 1'b0};",
     "assign carry = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0]), 1'b0};"),
]


# one-line changes that no output can show, each with the reason; each must pass every run that passes on the
# base RTL, so that a run that shows it proves the reason wrong
EQUIVALENT = [
    ("queue_takes_one_lane_more", "rtl/descrambler.sv",
     "end else if (position - 32'(spill_count) < LANES) begin",
     "end else if (position - 32'(spill_count) <= LANES) begin",
     "the queue position that it changes, spill_count + 3, is never taken: a slot takes position offset only "
     "below total = spill_count + arriving, at most spill_count + 3, and a spill register takes position "
     "4 - fill + index only where it is below total, which the next cycle's spill_count covers"),
]


def fail(text):
    print(f"lanes: {text}")
    return 1


def mutate(name, out):
    found = [mutant[:4] for mutant in MUTANTS + EQUIVALENT if mutant[0] == name]
    if len(found) != 1:
        return fail(f"no mutant {name}")
    _, target, old, new = found[0]
    design = json.loads(DESIGN.read_text())
    rtl = out / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    files = []
    for path in design["files"]:
        text = (ROOT / path).read_text()
        if path == target:
            if text.count(old) != 1:
                return fail(f"mutant {name}: its text is found {text.count(old)} times in {target}")
            text = text.replace(old, new)
        (rtl / pathlib.Path(path).name).write_text(text)
        files.append(str(rtl / pathlib.Path(path).name))
    if target not in design["files"]:
        return fail(f"mutant {name}: {target} is not a design file")
    design["files"] = files
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    return 0


def aimed(out):
    design = json.loads(DESIGN.read_text())
    bench = out / "tb"
    bench.mkdir(parents=True, exist_ok=True)
    for path in sorted((ROOT / "tb").iterdir()):
        if path.is_file():
            (bench / path.name).write_bytes(path.read_bytes())
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(out), "-i", str(PATCH)], capture_output=True, text=True)
    if result.returncode != 0:
        return fail(f"aimed sweep: the patch does not apply: {result.stdout}{result.stderr}".strip())
    design["bench"]["files"] = [path.replace("tb/", str(bench) + "/", 1) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [str(bench)]
    design["bench"]["plusargs"] = [MISSES[0]["run"]]
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    return 0


def read_runs(folder):
    """(run, verdict, error lines) of each run in a folder, or None where the folder can't be read."""
    runs_file = folder / "runs.txt"
    if not runs_file.exists():
        return None
    results = []
    for index, run in enumerate(runs_file.read_text().splitlines(), start=1):
        log = folder / f"run{index}.log"
        if not log.exists():
            results.append((run, "no log", []))
            continue
        text = log.read_text(errors="replace")
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        errors = [re.sub(r"^ERROR [0-9.]+ ns: ", "", line) for line in re.findall(r"^ERROR .*$", text, re.M)]
        results.append((run, verdicts[-1] if verdicts else "no verdict", errors))
    return results


def listed(run):
    for miss in MISSES:
        if miss["run"] == run:
            return miss
    return None


def only_listed_errors(miss, errors):
    return bool(errors) and all(any(re.search(pattern, error) for pattern in miss["errors"]) for error in errors)


def judge(folder):
    failed = False
    base = read_runs(folder / "base")
    if not base:
        return fail(f"no runs in {folder / 'base'}")
    base_runs = [run for run, _, _ in base]
    for run, verdict, errors in base:
        miss = listed(run)
        if verdict not in ("PASS", "FAIL"):
            print(f"base, {run}: {verdict}")
            failed = True
        elif miss is None:
            print(f"base, {run}: BENCH {verdict}")
            failed |= verdict != "PASS"
        elif verdict == "PASS":
            print(f"base, {run}: BENCH PASS, but it is listed as a miss")
            failed = True
        elif only_listed_errors(miss, errors):
            print(f"base, {run}: BENCH FAIL, listed miss: {errors[0]}")
        else:
            print(f"base, {run}: BENCH FAIL with errors that are not listed: {'; '.join(errors[:3])}")
            failed = True
    for miss in MISSES:
        if miss["run"] not in base_runs:
            print(f"base: the listed miss {miss['run']} was not run")
            failed = True

    aimed_runs = read_runs(folder / "aimed")
    if not aimed_runs or len(aimed_runs) != 1:
        print(f"aimed sweep: no single run in {folder / 'aimed'}")
        failed = True
    else:
        run, verdict, errors = aimed_runs[0]
        print(f"aimed sweep, {run}: BENCH {verdict}" if verdict in ("PASS", "FAIL") else f"aimed sweep, {run}: {verdict}")
        failed |= verdict != "PASS"

    survivors = []
    shown = []
    for name in [mutant[0] for mutant in MUTANTS + EQUIVALENT]:
        equivalent = name in [mutant[0] for mutant in EQUIVALENT]
        results = read_runs(folder / f"mutant_{name}")
        if results is None or [run for run, _, _ in results] != base_runs:
            print(f"mutant {name}: its runs are missing or differ from the base runs")
            failed = True
            continue
        unknown = [run for run, verdict, _ in results if verdict not in ("PASS", "FAIL")]
        if unknown:
            print(f"mutant {name}: no verdict in {len(unknown)} runs")
            failed = True
            continue
        caught = []
        for index, (run, verdict, errors) in enumerate(results, start=1):
            miss = listed(run)
            if miss is None and verdict == "FAIL":
                caught.append(index)
            elif miss is not None and (verdict == "PASS" or not only_listed_errors(miss, errors)):
                caught.append(index)
        if equivalent and caught:
            print(f"mutant {name}, argued to be equivalent: SHOWN by runs {', '.join(map(str, caught))}")
            shown.append(name)
        elif equivalent:
            print(f"mutant {name}, argued to be equivalent: passes every run, as argued")
        elif caught:
            print(f"mutant {name}: killed (runs {', '.join(map(str, caught))} of {len(results)})")
        else:
            print(f"mutant {name}: SURVIVED")
            survivors.append(name)
    print(f"mutants killed at LANES = 3: {len(MUTANTS) - len(survivors)} of {len(MUTANTS)}; "
          f"{len(EQUIVALENT) - len(shown)} of {len(EQUIVALENT)} argued equivalent pass every run")
    if failed or survivors or shown:
        print("LANES TEST FAIL")
        return 1
    print(f"LANES TEST PASS, {len(MISSES)} listed miss")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("names")
    mutate_parser = commands.add_parser("mutate")
    mutate_parser.add_argument("name")
    mutate_parser.add_argument("--out", required=True)
    aimed_parser = commands.add_parser("aimed")
    aimed_parser.add_argument("--out", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("folder")
    args = parser.parse_args()
    if args.command == "names":
        for mutant in MUTANTS + EQUIVALENT:
            print(mutant[0])
        return 0
    if args.command == "mutate":
        return mutate(args.name, pathlib.Path(args.out).absolute())
    if args.command == "aimed":
        return aimed(pathlib.Path(args.out).absolute())
    return judge(pathlib.Path(args.folder))


if __name__ == "__main__":
    sys.exit(main())
