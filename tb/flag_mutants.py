#!/usr/bin/env python3
"""Mutants of the clamp flag's RTL lines, each run through the flag's unit testbench and the top-level
testbench runs that should catch it."""

import argparse
import os
import shutil
import subprocess
import sys

# The benches run from the project's root
SOURCE = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.getcwd()
WORK = os.path.join(ROOT, "build", "flag_mutants")

LANE = "rtl/accumulator_lane.v"
UNIT = "rtl/normal_equation_unit.v"
OUTPUT = "rtl/sum_output.v"

LANE_CLAMP = "assign clamp = stored[48] ^ stored[47];"
SEEN = "clamp_seen <= ~clear & (clamp_seen | lane0_clamp | lane1_clamp | lane2_clamp);"
BEAT_CLAMPED = "wire beat_clamped = beat_sum[48] ^ beat_sum[47];"
PACKET = "packet_clamped <= beat_clamped | (snapshot_load ? snapshot_clamped : packet_clamped);"
STATUS_BEAT = "{7'd0, packet_clamped, status}"

# Name, file, the text and what replaces it
MUTANTS = [
    ("lane clamp stuck at 0", LANE, LANE_CLAMP, "assign clamp = 1'b0;"),
    ("lane clamp stuck at 1", LANE, LANE_CLAMP, "assign clamp = 1'b1;"),
    ("lane clamp from bits 47 and 46", LANE, LANE_CLAMP, "assign clamp = stored[47] ^ stored[46];"),
    ("lane clamp from bits 48 and 46", LANE, LANE_CLAMP, "assign clamp = stored[48] ^ stored[46];"),
    ("clamp_seen stuck at 0", UNIT, SEEN, "clamp_seen <= 1'b0;"),
    ("clamp_seen stuck at 1", UNIT, SEEN, "clamp_seen <= 1'b1;"),
    ("clamp_seen without its own term", UNIT, SEEN,
     "clamp_seen <= ~clear & (lane0_clamp | lane1_clamp | lane2_clamp);"),
    ("clamp_seen without lane 0", UNIT, SEEN,
     "clamp_seen <= ~clear & (clamp_seen | lane1_clamp | lane2_clamp);"),
    ("clamp_seen without lane 1", UNIT, SEEN,
     "clamp_seen <= ~clear & (clamp_seen | lane0_clamp | lane2_clamp);"),
    ("clamp_seen without lane 2", UNIT, SEEN,
     "clamp_seen <= ~clear & (clamp_seen | lane0_clamp | lane1_clamp);"),
    ("clamp_seen without the clear", UNIT, SEEN,
     "clamp_seen <= clamp_seen | lane0_clamp | lane1_clamp | lane2_clamp;"),
    ("beat clamp from bits 47 and 46", OUTPUT, BEAT_CLAMPED,
     "wire beat_clamped = beat_sum[47] ^ beat_sum[46];"),
    ("packet_clamped stuck at 0", OUTPUT, PACKET, "packet_clamped <= 1'b0;"),
    ("packet_clamped stuck at 1", OUTPUT, PACKET, "packet_clamped <= 1'b1;"),
    ("packet_clamped without the beat's clamp", OUTPUT, PACKET,
     "packet_clamped <= snapshot_load ? snapshot_clamped : packet_clamped;"),
    ("packet_clamped from the beat's clamp alone", OUTPUT, PACKET, "packet_clamped <= beat_clamped;"),
    ("packet_clamped with the load select inverted", OUTPUT, PACKET,
     "packet_clamped <= beat_clamped | (snapshot_load ? packet_clamped : snapshot_clamped);"),
    ("flag in status bit 57", OUTPUT, STATUS_BEAT, "{6'd0, packet_clamped, 1'b0, status}"),
]
# The flag's cases are all in the saturation run of the top-level testbench
RUNS = ["saturate"]
UNIT = "unit"
UNIT_BENCH = os.path.join(SOURCE, "tb", "flag_unit_tb.sv")


def copy_rtl(folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(SOURCE, "rtl"), os.path.join(folder, "rtl"))


def apply(folder, path, text, replacement):
    """Replaces the one place of text in the copy, or says why it could not."""
    target = os.path.join(folder, path)
    with open(target) as source:
        content = source.read()
    if content.count(text) != 1:
        return f"{path} holds '{text}' {content.count(text)} times, not once"
    changed = content.replace(text, replacement)
    if changed == content:
        return f"the change to {path} leaves it as it was"
    with open(target, "w") as out:
        out.write(changed)
    return None


def verdict_of(path):
    """Pass, fail with the bench's line, or an error when the log gave no verdict."""
    if not os.path.isfile(path):
        return ("error", f"no log {path}")
    with open(path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip()]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return ("fail", failure)
    if lines and lines[-1] == "BENCH PASS":
        return ("pass", "BENCH PASS")
    return ("error", f"no verdict in {path}: {lines[-1] if lines else 'empty'}")


def run_benches(folder, runs, timeout):
    """Verdict of the unit testbench and of each top-level run, on the RTL in folder."""
    logs = os.path.join(folder, "sim")
    common = [f"SIM_RTL_DIR={os.path.join(folder, 'rtl')}", f"SIM_DIR={logs}", f"SIM_TIMEOUT={timeout}"]
    commands = [
        ["make", "--no-print-directory", "flag-unit", f"FLAG_UNIT_TB={UNIT_BENCH}"] + common,
        ["make", "--no-print-directory", "bench-4state", f"BENCH_TESTS={' '.join(runs)}"] + common,
    ]
    with open(os.path.join(folder, "make.log"), "w") as out:
        for command in commands:
            subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)

    verdicts = {UNIT: verdict_of(os.path.join(logs, "flag_unit.log"))}
    for run in runs:
        verdicts[run] = verdict_of(os.path.join(logs, f"bench.{run}.log"))
    return verdicts


def parse_extra(text):
    """FILE:TEXT=>REPLACEMENT given on the command line."""
    path, _, change = text.partition(":")
    old, arrow, new = change.partition("=>")
    if not path or not arrow:
        raise SystemExit(f"--add wants FILE:TEXT=>REPLACEMENT, not {text!r}")
    return (f"added: {old} => {new}", path, old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--add", action="append", default=[],
                        help="another mutant as FILE:TEXT=>REPLACEMENT")
    parser.add_argument("--only", help="run only the mutants whose name contains this text")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()

    mutants = MUTANTS + [parse_extra(text) for text in arguments.add]
    if arguments.only:
        mutants = [mutant for mutant in mutants if arguments.only in mutant[0]]
    if not mutants:
        print("no mutant selected")
        return 1

    # Without a mutant every run must pass
    clean = os.path.join(WORK, "none")
    copy_rtl(clean)
    verdicts = run_benches(clean, RUNS, arguments.timeout)
    for run, (verdict, line) in verdicts.items():
        print(f"unchanged RTL, {run}: {line}")
    if any(verdict != "pass" for verdict, _ in verdicts.values()):
        print("0 passed, 1 failed")
        return 1

    killed = 0
    missed = 0
    for number, (name, path, text, replacement) in enumerate(mutants, 1):
        folder = os.path.join(WORK, f"mutant{number:02d}")
        copy_rtl(folder)
        problem = apply(folder, path, text, replacement)
        if problem:
            print(f"ERROR     {name}: {problem}")
            missed += 1
            continue
        verdicts = run_benches(folder, RUNS, arguments.timeout)
        errors = [line for verdict, line in verdicts.values() if verdict == "error"]
        failures = [f"{run}: {line}" for run, (verdict, line) in verdicts.items() if verdict == "fail"]
        if errors:
            print(f"ERROR     {name}: {errors[0]}")
            missed += 1
        elif failures:
            print(f"KILLED    {name} ({'; '.join(failures)})")
            killed += 1
        else:
            print(f"SURVIVED  {name}")
            missed += 1

    print(f"{killed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
