#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The paired run of ramp_cut fails on its second file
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
PAIRED = "blocks+ramp_cut"
SECOND = "ramp_cut"
COPIED = ["design.json", "rtl", "sim", "tb"]

# The testbench reads a run file from the first of these folders that has it.
CASE_FOLDERS = ["eco2/cases", "eco/cases", "tests/cases"]

OP_CAPTURE = 1 << 1
OP_KIND_STATUS = 2
ANSWER_LOW = 400
RAMP_BIT = 51
RAMP_CLASS_LOW = 400
RAMP_CLASS_BITS = 4
PASSED_FIRST = "FILE 1/2 blocks passed"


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

    def status_ops(self):
        return [number for number in range(self.ops) if self.op(number) >> 376 & 0xFF == OP_KIND_STATUS]

    def write(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def second_file(source):
    return RunFile(os.path.join(source, "eco2", "cases", SECOND + ".hex"))


def unaltered(source):
    return [PASSED_FIRST, "FILE 2/2 ramp_cut passed", "BENCH PASS"]


# The first plain capture that reports bit 51 is expected without it. The
# answer is checked bit by bit as the next op shifts it out.
def answer_bit_cleared(source):
    run = second_file(source)
    for number in range(run.ops):
        value = run.op(number)
        if value >> 376 & 0xFF == 0 and value >> 592 & OP_CAPTURE and value >> (ANSWER_LOW + RAMP_BIT) & 1:
            run.set_op(number, value ^ 1 << (ANSWER_LOW + RAMP_BIT))
            run.write()
            return [PASSED_FIRST, "MISMATCH", "BENCH FAIL ramp_cut"]
    raise RuntimeError("%s holds no capture that reports bit 51" % SECOND)


# Every class of every status op reports bit 51 inverted, so whichever class
# a take falls in, its answer differs.
def class_bit_inverted(source):
    run = second_file(source)
    for number in run.status_ops():
        value = run.op(number)
        for index in range(value >> 368 & 0xFF):
            value ^= 1 << (RAMP_CLASS_LOW + RAMP_CLASS_BITS * index)
        run.set_op(number, value)
    run.write()
    return [PASSED_FIRST, "MISMATCH", "BENCH FAIL ramp_cut"]


# No class offers the cycle before or the cycle of a first ramp cut, so no
# take can count for them.
def takes_not_offered(source):
    run = second_file(source)
    for number in run.status_ops():
        value = run.op(number)
        for index in range(value >> 368 & 0xFF):
            value &= ~(0b1100 << (RAMP_CLASS_LOW + RAMP_CLASS_BITS * index))
        run.set_op(number, value)
    run.write()
    return [PASSED_FIRST,
            "BENCH FAIL ramp_cut: no status capture was taken in the cycle before and the cycle of a first ramp cut"]


# ----------------------------------------------------------------------------
# RTL alterations
# ----------------------------------------------------------------------------

def patched(name):
    def alteration(source):
        applied = subprocess.run(["git", "apply", "-p1", os.path.join(HERE, name + ".patch")], cwd=source,
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            raise RuntimeError("%s.patch does not apply: %s" % (name, applied.stderr.strip()))
        return [PASSED_FIRST, "MISMATCH", "BENCH FAIL ramp_cut"]
    return alteration


CASES = [
    ("pair_control", unaltered, True),
    ("pair_second_answer_bit", answer_bit_cleared, False),
    ("pair_second_class_bit", class_bit_inverted, False),
    ("pair_second_takes_not_offered", takes_not_offered, False),
    ("cut_at_join", patched("cut_at_join"), False),
    ("snapshot_misses_event", patched("snapshot_misses_event"), False),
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
    parser.add_argument("--source", required=True, help="patched copy of ECO 2")
    parser.add_argument("out", help="build folder for the copies and logs")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command that reads OUT/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("test-eco2-bench-runs: FAIL, no simulator command")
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
        print("test-eco2-bench-runs: %d of %d cases went wrong" % (missed, len(CASES)))
        return 1
    print("test-eco2-bench-runs: PASS (the control passed, all %d bad inputs failed on %s after %s passed)"
          % (bad_inputs, SECOND, PAIRED.split("+")[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
