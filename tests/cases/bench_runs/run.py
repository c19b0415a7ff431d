#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The testbench's own checks reject their bad inputs
# ----------------------------------------------------------------------------

import json
import os
import re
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
    for name in run.split("+"):
        shutil.copy(os.path.join(ROOT, "tests", "cases", name + ".hex"), os.path.join(target, "tests", "cases"))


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


# The bench refuses a run file whose header counts more rows than it holds.
# A run padded to one row over the capacity must fail on its header, and the
# same run padded to exactly the capacity must get past it to the padded rows,
# which repeat the last row with every expected output inverted and checked.
def padded_run(path, rows_wanted):
    lines = open(path).read().splitlines()
    banner = [line for line in lines if line.startswith("//")]
    rows = [line for line in lines if line and not line.startswith("//")]
    header = int(rows[0], 16)
    cycles = header >> 536 & 0xFFFFFFFF
    ops = header >> 504 & 0xFFFFFFFF
    if 1 + ops + cycles != len(rows):
        raise RuntimeError("%s: header counts %d rows, the file has %d" % (path, 1 + ops + cycles, len(rows)))
    digits = len(rows[0])
    inverted = "%0*x" % (digits, int(rows[-1], 16) ^ ((1 << 154) - 1) | 1 << 597)
    padding = rows_wanted - len(rows)
    header = header & ~(0xFFFFFFFF << 536) | (cycles + padding) << 536
    rows = ["%0*x" % (digits, header)] + rows[1:] + [inverted] * padding
    with open(path, "w") as handle:
        handle.write("\n".join(banner + rows) + "\n")
    return cycles


def bench_capacity(source):
    text = open(os.path.join(source, "tb", "parakou_jc_tb.sv")).read()
    found = re.search(r"localparam\s+int\s+MAX_ROWS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError("no MAX_ROWS in the testbench")
    return int(found.group(1))


def row_capacity(out, command, over):
    name = "rows_over_capacity" if over else "rows_at_capacity"
    source = os.path.join(out, name, "source")
    copy_checkout(source, "latency")
    capacity = bench_capacity(source)
    cycles = padded_run(os.path.join(source, "tests", "cases", "latency.hex"), capacity + over)
    result = subprocess.run([sys.executable, SCRIPT, "--source", source, "--out", out,
                             "--run", "latency", "--"] + command, capture_output=True, text=True)
    print("\n".join("    " + line for line in result.stdout.splitlines()))
    print("    (%d rows, capacity %d)" % (capacity + over, capacity))
    if result.returncode == 0:
        return "the run passed"
    if over and "BENCH FAIL latency: bad header" not in result.stdout:
        return "the run failed, but not on its header"
    # Outputs are compared one cycle after their row is driven.
    first = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("MISMATCH")][:1]
    if not over and ("bad header" in result.stdout or not first or not first[0].startswith("MISMATCH cycle %d:" % (cycles + 1))):
        return "the run did not fail first at its first padded row, cycle %d" % (cycles + 1)
    return None


# A paired run plays latency and then lanes. Only the scratch copy of lanes
# is altered, so a failure must name lanes and come after latency passed.
PAIRED = "latency+lanes"


def unaltered(source):
    return ["FILE 1/2 latency passed", "FILE 2/2 lanes passed", "BENCH PASS"]


def second_header_over_capacity(source):
    padded_run(os.path.join(source, "tests", "cases", "lanes.hex"), bench_capacity(source) + 1)
    return ["FILE 1/2 latency passed", "BENCH FAIL lanes: bad header"]


# The middle checked row gets smp_out_valid inverted. The bench compares a
# row one cycle after driving it and counts cycles afresh in every file, so
# the mismatch must carry the row's own cycle plus one.
def second_output_inverted(source):
    path = os.path.join(source, "tests", "cases", "lanes.hex")
    lines = open(path).read().splitlines()
    rows = [index for index, line in enumerate(lines) if line and not line.startswith("//")]
    ops = int(lines[rows[0]], 16) >> 504 & 0xFFFFFFFF
    checked = [cycle for cycle, index in enumerate(rows[1 + ops:]) if int(lines[index], 16) >> 597 & 1]
    if not checked:
        raise RuntimeError("%s has no checked row" % path)
    cycle = checked[len(checked) // 2]
    index = rows[1 + ops + cycle]
    lines[index] = "%0*x" % (len(lines[index]), int(lines[index], 16) ^ 1 << 152)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ["FILE 1/2 latency passed", "MISMATCH cycle %d: smp_out_valid" % (cycle + 1), "BENCH FAIL lanes"]


def second_file_short(source):
    path = os.path.join(source, "tests", "cases", "lanes.hex")
    lines = open(path).read().splitlines()
    last = max(index for index, line in enumerate(lines) if line and not line.startswith("//"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    return ["FILE 1/2 latency passed", "BENCH FAIL lanes: the file holds fewer rows than its header counts"]


# A ring operation planned past any cycle keeps the ring side waiting, so
# only the watchdog ends the run. Its deadline counts from the load of
# lanes, which gives the cycle that the failure must name.
def second_ring_never_ends(source):
    path = os.path.join(source, "tests", "cases", "lanes.hex")
    lines = open(path).read().splitlines()
    rows = [index for index, line in enumerate(lines) if line and not line.startswith("//")]
    header = int(lines[rows[0]], 16)
    cycles = header >> 536 & 0xFFFFFFFF
    ops = header >> 504 & 0xFFFFFFFF
    digits = len(lines[rows[0]])
    lines[rows[0]] = "%0*x" % (digits, header & ~(0xFFFFFFFF << 504) | (ops + 1) << 504)
    lines.insert(rows[1 + ops], "%0*x" % (digits, 0x7FFFFFFF << 560))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    period_ps = round(1000 * bench_period_ns(source))
    high_ps = (period_ps + 1) // 2
    deadline_ps = (cycles + 4000) * period_ps + 2000000
    cycle = (deadline_ps - (period_ps - high_ps)) // period_ps
    return ["FILE 1/2 latency passed", "FILE 2/2 lanes: %d cycles, %d ring operations" % (cycles, ops + 1),
            "BENCH FAIL lanes: watchdog at cycle %d, core done 1, ring done 0" % cycle]


def bench_period_ns(source):
    design = json.load(open(os.path.join(source, "design.json")))
    return float("%.3f" % design["clocks"][0]["period_ns"])


PAIR_CASES = [
    ("pair_control", unaltered, True),
    ("pair_second_bad_header", second_header_over_capacity, False),
    ("pair_second_mismatch", second_output_inverted, False),
    ("pair_second_short", second_file_short, False),
    ("pair_second_watchdog", second_ring_never_ends, False),
]


def first_not_shown(lines, wanted):
    position = 0
    for text in wanted:
        found = [index for index in range(position, len(lines)) if lines[index].startswith(text)]
        if not found:
            return text
        position = found[0] + 1
    return None


def paired_run(out, command, name, alteration, passes):
    source = os.path.join(out, name, "source")
    copy_checkout(source, PAIRED)
    wanted = alteration(source)

    # The log is named as bench_runs.py names it. A log left by the previous
    # case is removed first, so that it is never read for this one.
    log_path = os.path.join(out, re.sub(r"[^\w.=-]+", "_", "test=" + PAIRED) + ".log")
    if os.path.exists(log_path):
        os.remove(log_path)
    result = subprocess.run([sys.executable, SCRIPT, "--source", source, "--out", out, "--run", PAIRED]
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

    for over in (1, 0):
        print("%s (run latency)" % ("rows_over_capacity" if over else "rows_at_capacity"))
        problem = row_capacity(out, command, over)
        if problem:
            missed += 1
            print("  MISSED: %s" % problem)
        else:
            print("  caught" if over else "  past the header")

    for name, alteration, passes in PAIR_CASES:
        print("%s (run %s)" % (name, PAIRED))
        problem = paired_run(out, command, name, alteration, passes)
        if problem:
            missed += 1
            print("  MISSED: %s" % problem)
        else:
            print("  passed" if passes else "  caught")

    bad_inputs = len(CASES) + 2 + len([case for case in PAIR_CASES if not case[2]])
    controls = 1 + len([case for case in PAIR_CASES if case[2]])
    if missed:
        print("test-bench-runs: %d of %d bad inputs and controls went wrong" % (missed, bad_inputs + controls))
        return 1
    print("test-bench-runs: PASS (all %d bad inputs caught, the run at capacity and the paired control read)"
          % bad_inputs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
