#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The paired run of commit_capture fails on its second file
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "bench_runs.py")
RTL_PATCH = os.path.join(ROOT, "eco3", "rtl.patch")
PAIRED = "delay+commit_capture"
SECOND = "commit_capture"
COPIED = ["design.json", "rtl", "sim", "tb"]

# The testbench reads a run file from the first of these folders that has it.
CASE_FOLDERS = ["eco3/cases", "eco2/cases", "eco/cases", "tests/cases"]

OP_KIND_COMMIT = 3
CLASS_BITS = 72
POSITION_LOW = 70
NEXT = 2
LATER = 3
AFTER_LOW = 400
SLICE_BIT = 12
PASSED_FIRST = "FILE 1/2 delay passed"
FAILED_SECOND = "BENCH FAIL commit_capture"


def copy_source(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in COPIED:
        path = os.path.join(source, name)
        if os.path.isdir(path):
            shutil.copytree(path, os.path.join(target, name))
        else:
            shutil.copy(path, os.path.join(target, name))
    for name in PAIRED.split("+"):
        folder = next(folder for folder in CASE_FOLDERS
                      if os.path.isfile(os.path.join(source, folder, name + ".hex")))
        os.makedirs(os.path.join(target, folder), exist_ok=True)
        shutil.copy(os.path.join(source, folder, name + ".hex"), os.path.join(target, folder))


# ----------------------------------------------------------------------------
# Run file alterations
# ----------------------------------------------------------------------------

class RunFile:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().splitlines()
        self.rows = [index for index, line in enumerate(self.lines) if line and not line.startswith("//")]
        self.ops = int(self.lines[self.rows[0]], 16) >> 504 & 0xFFFFFFFF

    def op(self, number):
        return int(self.lines[self.rows[1 + number]], 16)

    def set_op(self, number, value):
        index = self.rows[1 + number]
        self.lines[index] = "%0*x" % (len(self.lines[index]), value)

    def commit_ops(self):
        return [number for number in range(self.ops) if self.op(number) >> 376 & 0xFF == OP_KIND_COMMIT]

    def move_classes(self, old, new):
        """Every class of every commit op whose takes lie at old is moved to new."""
        for number in self.commit_ops():
            value = self.op(number)
            for index in range(value >> 368 & 0xFF):
                low = CLASS_BITS * index + POSITION_LOW
                if value >> low & 3 == old:
                    value = value & ~(3 << low) | new << low
            self.set_op(number, value)
        self.write()

    def write(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def second_file(source):
    return RunFile(os.path.join(source, "eco3", "cases", SECOND + ".hex"))


def unaltered(source):
    return [PASSED_FIRST, "FILE 2/2 commit_capture passed", "BENCH PASS"]


# Each commit op expects the slice index after the commit with bit 0
# inverted, so every take from the cycle after the commit on differs.
def new_fields_wrong(source):
    run = second_file(source)
    for number in run.commit_ops():
        run.set_op(number, run.op(number) ^ 1 << (AFTER_LOW + SLICE_BIT))
    run.write()
    return [PASSED_FIRST, "MISMATCH", FAILED_SECOND]


# The take in the cycle after a commit expects the fields from before it,
# as the release 1.4 RTL gives them.
def fields_one_cycle_late(source):
    second_file(source).move_classes(NEXT, 1)
    return [PASSED_FIRST, "MISMATCH", FAILED_SECOND]


# No class lies in the cycle after a commit, so no take counts for it,
# although every answer still matches.
def next_cycle_not_offered(source):
    second_file(source).move_classes(NEXT, LATER)
    return [PASSED_FIRST, FAILED_SECOND + ": no capture was taken in the cycle after a commit"]


# ----------------------------------------------------------------------------
# RTL alterations
# ----------------------------------------------------------------------------

def applied(path, reverse=False):
    def alteration(source):
        command = ["git", "apply", "-p1"] + (["-R"] if reverse else []) + [path]
        result = subprocess.run(command, cwd=source, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("%s does not apply: %s" % (os.path.basename(path), result.stderr.strip()))
        return [PASSED_FIRST, "MISMATCH", FAILED_SECOND]
    return alteration


CASES = [
    ("pair_control", unaltered, True),
    ("pair_second_new_fields", new_fields_wrong, False),
    ("pair_second_fields_one_cycle_late", fields_one_cycle_late, False),
    ("pair_second_next_cycle_not_offered", next_cycle_not_offered, False),
    ("release_14_rtl", applied(RTL_PATCH, reverse=True), False),
    ("freeze_lags", applied(os.path.join(HERE, "freeze_lags.patch")), False),
]


def first_not_shown(lines, wanted):
    position = 0
    for text in wanted:
        found = [index for index in range(position, len(lines)) if lines[index].startswith(text)]
        if not found:
            return text
        position = found[0] + 1
    return None


def run_case(source, out, command, name, alteration, passes):
    copy = os.path.join(out, name, "source")
    copy_source(source, copy)
    wanted = alteration(copy)

    # The log is named as bench_runs.py names it, and one left by the
    # previous case is removed first.
    log_path = os.path.join(out, re.sub(r"[^\w.=-]+", "_", "test=" + PAIRED) + ".log")
    if os.path.exists(log_path):
        os.remove(log_path)
    result = subprocess.run([sys.executable, SCRIPT, "--source", copy, "--out", out, "--run", PAIRED]
                            + ["--"] + command, capture_output=True, text=True)
    print("\n".join("    " + line for line in result.stdout.splitlines()))
    if not os.path.isfile(log_path):
        return "no log %s" % log_path
    if passes and result.returncode != 0:
        return "the run failed"
    if not passes and result.returncode == 0:
        return "the run passed"
    missing = first_not_shown(open(log_path).read().splitlines(), wanted)
    if missing:
        return "the log does not show '%s' in its place" % missing
    return None


def main():
    parser = argparse.ArgumentParser(description="Bad inputs of the paired run " + PAIRED)
    parser.add_argument("--source", required=True, help="patched copy of ECO 3")
    parser.add_argument("out", help="build folder for the copies and logs")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command that reads OUT/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("test-eco3-bench-runs: FAIL, no simulator command")
        return 1
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    missed = 0
    for name, alteration, passes in CASES:
        print("%s (run %s)" % (name, PAIRED))
        try:
            problem = run_case(os.path.abspath(args.source), out, command, name, alteration, passes)
        except RuntimeError as error:
            problem = str(error)
        if problem:
            missed += 1
            print("  MISSED: %s" % problem)
        else:
            print("  passed" if passes else "  caught")

    bad_inputs = len([case for case in CASES if not case[2]])
    if missed:
        print("test-eco3-bench-runs: %d of %d cases went wrong" % (missed, len(CASES)))
        return 1
    print("test-eco3-bench-runs: PASS (the control passed, all %d bad inputs failed on %s after %s passed)"
          % (bad_inputs, SECOND, PAIRED.split("+")[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
