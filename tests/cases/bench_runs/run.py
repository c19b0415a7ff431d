#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The testbench's own checks reject their bad inputs
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "bench_runs.py")
COPIED = ["design.json", "rtl", "sim", "tb", "model", "tests/gen_cases.py"]

# Each case is a patch on a copy of the checkout, the run that must fail,
# whether the run file is written again from the patched model, and the
# text that the failure must show.
CASES = [
    ("sram_enable_stuck", "latency", False,
     "u_sram2.u_ram.u_watch ce_in 1, expected 0"),
    ("psum_select_reset", "reset_core", False,
     "psum_out_data"),
    ("broken_clone", "latency", False,
     "BENCH FAIL clone lane 2 phase copy 7"),
    ("clones_never_compared", "latency", False,
     "never compared the lane phase copies"),
    ("wrong_busy_window", "handshakes", True,
     "ring_out"),
    ("capture_busy_ignores_ack", "handshakes", False,
     "ring_out"),
]


def copy_checkout(target, run):
    shutil.rmtree(target, ignore_errors=True)
    for name in COPIED:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(target, name),
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
            shutil.copy(source, os.path.join(target, name))
    os.makedirs(os.path.join(target, "tests", "cases"), exist_ok=True)
    shutil.copy(os.path.join(ROOT, "tests", "cases", run + ".hex"), os.path.join(target, "tests", "cases"))


def run_case(out, name, run, regenerate, expected, command):
    source = os.path.join(out, name, "source")
    copy_checkout(source, run)
    applied = subprocess.run(["git", "apply", "-p1", os.path.join(HERE, name + ".patch")], cwd=source,
                             capture_output=True, text=True)
    if applied.returncode != 0:
        return "%s.patch does not apply: %s" % (name, applied.stderr.strip())
    if regenerate:
        written = subprocess.run([sys.executable, os.path.join(source, "tests", "gen_cases.py"), run],
                                 cwd=source, capture_output=True, text=True)
        if written.returncode != 0:
            return "the patched model wrote no %s run: %s" % (run, written.stderr.strip()[-300:])

    result = subprocess.run([sys.executable, SCRIPT, "--source", source, "--out", out, "--run", run]
                            + ["--"] + command, capture_output=True, text=True)
    print("\n".join("    " + line for line in result.stdout.splitlines()))
    if result.returncode == 0:
        return "the run passed"
    if expected not in result.stdout:
        return "the run failed without showing '%s'" % expected
    return None


# A pending row for a run that passes must fail the runs, so that the row
# is removed once the run is mended.
def listed_run_passes(out, command):
    source = os.path.join(out, "listed_run_passes", "source")
    copy_checkout(source, "latency")
    pending = os.path.join(out, "listed_run_passes", "pending")
    with open(pending, "w") as handle:
        handle.write("bench-runs/latency  listed although it passes\n")
    result = subprocess.run([sys.executable, SCRIPT, "--source", source, "--out", out, "--run", "latency",
                             "--pending", pending, "--"] + command, capture_output=True, text=True)
    print("\n".join("    " + line for line in result.stdout.splitlines()))
    if result.returncode == 0:
        return "the runs passed"
    if "stands in the pending list" not in result.stdout:
        return "the runs failed without naming the pending row"
    return None


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "--":
        print("usage: run.py OUT_DIR -- SIMULATOR_COMMAND")
        return 1
    out = os.path.abspath(sys.argv[1])
    command = sys.argv[3:]
    os.makedirs(out, exist_ok=True)

    missed = 0
    for name, run, regenerate, expected in CASES:
        print("%s (run %s)" % (name, run))
        problem = run_case(out, name, run, regenerate, expected, command)
        if problem:
            missed += 1
            print("  MISSED: %s" % problem)
        else:
            print("  caught")

    print("listed_run_passes (run latency)")
    problem = listed_run_passes(out, command)
    if problem:
        missed += 1
        print("  MISSED: %s" % problem)
    else:
        print("  caught")

    if missed:
        print("test-bench-runs: %d of %d bad inputs were not caught" % (missed, len(CASES) + 1))
        return 1
    print("test-bench-runs: PASS (all %d bad inputs caught)" % (len(CASES) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
