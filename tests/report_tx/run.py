#!/usr/bin/env python3
"""Runs the report unit's unit test (report_tx_tb.sv) in Verilator under five report_ready patterns.

With --mutants it then builds each mutant below, a one-line change of rtl/report_tx.sv, and requires every
one to fail at least one pattern. Any build error, a missing verdict, a base run that fails, a mutation whose
text is not found once, or a surviving mutant ends with exit status 1.
"""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl" / "report_tx.sv"
BENCH = ROOT / "tests" / "report_tx" / "report_tx_tb.sv"

# stall percentage and seed; a stall of 101 alternates report_ready every cycle
PATTERNS = [(0, 1), (30, 31), (50, 51), (85, 86), (101, 102)]

# name, text in rtl/report_tx.sv, replacement
MUTANTS = [
    ("prepared_ignores_acceptance", "assign prepared = accepted_last ? second_entry : first_entry;",
     "assign prepared = first_entry;"),
    ("record_index_off_by_one", "assign following_record = following_index[3:0] - 4'd1;",
     "assign following_record = following_index[3:0];"),
    ("data_ignores_ready", "report_data <= report_ready ? take_next.data : hold_next.data;",
     "report_data <= take_next.data;"),
    ("never_drops", "rep_taken <= (report_valid && report_ready && report_last) || (begin_report && !engine_active);",
     "rep_taken <= report_valid && report_ready && report_last;"),
    ("last_record_word_invalid", "valid: following_index <= word_count,", "valid: following_index < word_count,"),
    ("acceptance_without_valid", "accepted_last <= report_valid && report_ready;", "accepted_last <= report_ready;"),
    ("header_while_inactive", "'{valid: begin_report && engine_active,", "'{valid: begin_report,"),
    ("done_without_ready", "report_done <= report_valid && report_ready && report_last;",
     "report_done <= report_valid && report_last;"),
    ("header_waits_for_ready", "assign hold_next = report_valid ? port_word : idle_word;",
     "assign hold_next = port_word;"),
    ("one_record_never_last", "last: word_count == 6'd2, data: rep_records[63:32]",
     "last: 1'b0, data: rep_records[63:32]"),
]


def build(rtl, folder):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-INITIALDLY",
               "-j", "4", "--Mdir", str(folder / "obj"), "--top", "report_tx_tb", str(rtl), str(BENCH),
               "-o", "report_tx_tb"]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    binary = folder / "obj" / "report_tx_tb"
    if result.returncode != 0 or not binary.exists():
        return None
    return binary


def run_patterns(binary, folder):
    verdicts = []
    for stall, seed in PATTERNS:
        result = subprocess.run([str(binary), f"+stall={stall}", f"+seed={seed}"], capture_output=True, text=True,
                                timeout=300)
        log = result.stdout + result.stderr
        (folder / f"stall{stall}.log").write_text(log)
        found = re.findall(r"^REPORT_TX (PASS|FAIL)", log, re.M)
        verdicts.append((stall, found[-1] if found else "no verdict"))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for builds and logs")
    parser.add_argument("--mutants", action="store_true")
    args = parser.parse_args()
    build_folder = pathlib.Path(args.build)
    failed = False

    binary = build(RTL, build_folder / "base")
    if binary is None:
        print(f"report_tx base: build failed, see {build_folder / 'base' / 'build.log'}")
        return 1
    for stall, verdict in run_patterns(binary, build_folder / "base"):
        print(f"report_tx base, stall {stall}: {verdict}")
        failed |= verdict != "PASS"
    if failed:
        print("REPORT_TX TEST FAIL")
        return 1
    if not args.mutants:
        print("REPORT_TX TEST PASS")
        return 0

    text = RTL.read_text()
    survivors = []
    for name, old, new in MUTANTS:
        if text.count(old) != 1:
            print(f"mutant {name}: its text is found {text.count(old)} times in {RTL.name}")
            failed = True
            continue
        folder = build_folder / name
        folder.mkdir(parents=True, exist_ok=True)
        mutant_rtl = folder / "report_tx.sv"
        mutant_rtl.write_text(text.replace(old, new))
        binary = build(mutant_rtl, folder)
        if binary is None:
            print(f"mutant {name}: build failed, see {folder / 'build.log'}")
            failed = True
            continue
        verdicts = run_patterns(binary, folder)
        caught = [stall for stall, verdict in verdicts if verdict == "FAIL"]
        unknown = [stall for stall, verdict in verdicts if verdict not in ("PASS", "FAIL")]
        if unknown:
            print(f"mutant {name}: no verdict at stall {unknown}")
            failed = True
        elif caught:
            print(f"mutant {name}: killed (fails at stall {', '.join(map(str, caught))})")
        else:
            print(f"mutant {name}: SURVIVED")
            survivors.append(name)
    killed = len(MUTANTS) - len(survivors)
    print(f"mutants killed: {killed} of {len(MUTANTS)}")
    if failed or survivors:
        print("REPORT_TX MUTANTS FAIL")
        return 1
    print("REPORT_TX MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
