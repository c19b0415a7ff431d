#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py  Testbench runs with the pin and clone watches
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))

# The macro and clock-gate models stand in for the kit's cells, as in every
# simulation of the project. The watches are bound into the design, which
# the sign-off bench may not do, so only these runs carry them.
MODELS = ["sim/fakeram_256x64.v", "sim/ICGx1_ASAP7_75t_L.v"]
WATCHES = ["tb/jc_sram_watch.sv", "tb/jc_phase_clones.sv"]
SRAM_COUNT = 4
TIME_OUT_S = 300


def file_list(source):
    design = json.load(open(os.path.join(source, "design.json")))
    names = MODELS + design["files"] + design["bench"]["files"] + WATCHES
    return [os.path.join(source, name) for name in names]


# The run files count ring timing in core cycles, so every run takes the
# core period of the level whose copy it runs.
def core_period_ns(source):
    design = json.load(open(os.path.join(source, "design.json")))
    return float(design["clocks"][0]["period_ns"])


def test_value(plusargs):
    tests = [argument.split("=", 1)[1] for argument in plusargs if argument.startswith("+test=")]
    return tests[0] if tests else ""


# +test=A+B plays A, then B, in one simulation. A later name without a
# folder is read from the folder of the first.
def test_names(value):
    names = value.split("+")
    folder = os.path.dirname(names[0])
    return names[:1] + [name if "/" in name else os.path.join(folder, name) for name in names[1:]]


# The design's paired entries are run here one file at a time, so that a
# failure names its run and the pending list keeps one row per file.
def design_runs(source):
    design = json.load(open(os.path.join(source, "design.json")))
    runs = []
    for entry in design["bench"]["plusargs"]:
        plusargs = shlex.split(entry)
        if not test_value(plusargs):
            runs.append(plusargs)
            continue
        for name in test_names(test_value(plusargs)):
            runs.append([("+test=" + name) if argument.startswith("+test=") else argument for argument in plusargs])
    return runs


def verdict(lines, code, files):
    """Reasons why a run of FILES run files failed; none when it passed."""
    reasons = []
    bench = [line for line in lines if line.startswith("BENCH")]
    if code != 0:
        reasons.append("the simulator ended with code %d" % code)
    if not bench or bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        reasons.append("no BENCH PASS as the last verdict")

    # Each watch reports how often it compared at the end of every file, so
    # a missing bind or a file that was never played fails.
    clones = [line for line in lines if line.startswith("CLONES")]
    lanes = [int(found.group(1)) for found in (re.search(r"lane phases (\d+)", line) for line in clones) if found]
    if len(clones) != files or len(lanes) != files or 0 in lanes:
        reasons.append("the clone check of jc_phase reported compares for %d of %d files"
                       % (len([count for count in lanes if count]), files))
    watched = [line for line in lines if line.startswith("SRAM WATCH")]
    if len(watched) != SRAM_COUNT * files:
        reasons.append("%d of %d SRAM pin watches reported" % (len(watched), SRAM_COUNT * files))
    return reasons


# Rows of the pending list under KEY/RUN name runs that are known to fail.
# A listed run is still run and printed, and a listed run that passes fails,
# so that its row is removed.
def listed_misses(pending_path, key):
    misses = {}
    if not pending_path:
        return misses
    for line in open(pending_path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith(key + "/"):
            misses[fields[0][len(key) + 1:]] = fields[1].strip() if len(fields) > 1 else ""
    return misses


def run_name(plusargs):
    return "+".join(os.path.basename(name) for name in test_value(plusargs).split("+"))


def run_one(command, source, log_path, plusargs):
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command + plusargs, cwd=source, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=TIME_OUT_S).returncode
        except subprocess.TimeoutExpired:
            code = -1
    return open(log_path).read().splitlines(), code


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on the RTL with the watches bound in.")
    parser.add_argument("--out", required=True, help="build folder, which gets files.f and the logs")
    parser.add_argument("--source", default=ROOT, help="checkout or copy that holds the RTL and the run files")
    parser.add_argument("--design-runs", action="store_true", help="every run that design.json lists")
    parser.add_argument("--run", action="append", default=[],
                        help="a run file of tests/cases, or several joined by + (repeatable)")
    parser.add_argument("--phase", type=float, action="append", default=[],
                        help="ring_clk start in ns for each --run (repeatable)")
    parser.add_argument("--pending", help="pending list whose rows KEY/RUN name runs known to fail")
    parser.add_argument("--key", default="bench-runs", help="key of these runs in the pending list")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command that reads OUT/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    if not command:
        print("BENCH RUNS FAIL: no simulator command")
        return 1
    source = os.path.abspath(args.source)
    runs = design_runs(source) if args.design_runs else []
    for name in args.run:
        if args.phase:
            runs.extend(["+test=" + name, "+ring_phase_ns=%.3f" % phase] for phase in args.phase)
        else:
            runs.append(["+test=" + name])
    if not runs:
        print("BENCH RUNS FAIL: no run given")
        return 1

    os.makedirs(args.out, exist_ok=True)
    paths = file_list(source)
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print("BENCH RUNS FAIL: missing %s" % ", ".join(missing))
        return 1
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(paths) + "\n")

    period_ns = core_period_ns(source)
    misses = listed_misses(args.pending, args.key)
    failed = 0
    missed = 0
    for plusargs in runs:
        label = " ".join(argument.lstrip("+") for argument in plusargs)
        log_path = os.path.join(os.path.abspath(args.out), re.sub(r"[^\w.=-]+", "_", label) + ".log")
        lines, code = run_one(command, source, log_path, plusargs + ["+period_ns=%.3f" % period_ns])
        reasons = verdict(lines, code, len(test_value(plusargs).split("+")))
        listed = run_name(plusargs) in misses
        if listed and not reasons:
            reasons = ["passes, but %s/%s stands in the pending list" % (args.key, run_name(plusargs))]
            listed = False
        state = "MISS" if reasons and listed else "FAIL" if reasons else "PASS"
        failed += state == "FAIL"
        missed += state == "MISS"
        quarters = [line.split(": ")[-1] for line in lines if line.startswith("HANDSHAKE") and "quarter" in line]
        print("%s  %s%s" % (state, label,
                            ("  (ring scripts by quarter of the clk period: %s)" % quarters[-1]) if quarters else ""))
        if reasons:
            shown = [line for line in lines if line.startswith(("MISMATCH", "BENCH FAIL"))]
            for line in reasons + shown[:10]:
                print("      " + line)
            print("      see %s" % log_path)

    if failed:
        print("BENCH RUNS FAIL: %d of %d runs failed" % (failed, len(runs)))
        return 1
    if missed:
        print("BENCH RUNS OPEN: %d runs passed, %d listed runs failed" % (len(runs) - missed, missed))
        return 0
    print("BENCH RUNS PASS: %d runs" % len(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
