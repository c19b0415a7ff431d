#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The spare mapping refuses wrong inputs and patches
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")

# register list of the small netlists, expected refusal
SMALL_LISTS = [
    ("changed_as_new.txt", "register rc is listed as new but present"),
    ("new_left_out.txt", "registers of the new netlist missing from the layout and not listed: rn"),
    ("unknown_kind.txt", "each register is 'new' or 'changed'"),
]

# register list of ECO 2, expected refusal
DESIGN_LISTS = [
    (["u_config.ramp_seen_q new", "u_config.snapshot_q[51] new"],
     "register u_config.snapshot_q[51] is listed as new but present"),
    (["u_config.snapshot_q[51] changed"],
     "registers of the new netlist missing from the layout and not listed: u_config.ramp_seen_q"),
]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    said = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, said


def refused(name, command, expected):
    status, said = run(command)
    right = status != 0 and any(expected in line for line in said)
    print("%-28s %-5s %s" % (name, "ok" if right else "WRONG", said[-1] if said else "no output"))
    return right


def swapped(patch, out):
    """The patch with the first and last input of its first three-input spare swapped."""
    lines = open(patch).read().splitlines()
    pins = [(index, re.match(r"^\s*\{\{(.+?)\} (\S+) \{(.+?)\}\}$", line)) for index, line in enumerate(lines)]
    pins = [(index, found.groups()) for index, found in pins if found]
    by_inst = {}
    for index, (inst, pin, net) in pins:
        by_inst.setdefault(inst, []).append((index, pin, net))
    for inst, entries in by_inst.items():
        inputs = [entry for entry in entries if not entry[1].startswith(("Y", "Q"))]
        if inst.startswith("spare_") and len(inputs) == 3 and inputs[0][2] != inputs[2][2]:
            first, last = inputs[0], inputs[2]
            lines[first[0]] = "    {{%s} %s {%s}}" % (inst, first[1], last[2])
            lines[last[0]] = "    {{%s} %s {%s}}" % (inst, last[1], first[2])
            open(out, "w").write("\n".join(lines) + "\n")
            return inst
    raise SystemExit("%s has no three-input spare to break" % patch)


def main():
    parser = argparse.ArgumentParser(description="Run the spare mapping on inputs it must refuse.")
    parser.add_argument("--small", action="store_true", help="the small netlists of this folder, with one mapping")
    parser.add_argument("--patch", help="ECO 2's patch, checked and then broken")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- the mapping command with its netlists and libraries")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        parser.error("the mapping command follows --")

    right = []
    with tempfile.TemporaryDirectory() as folder:
        out = ["--tcl", os.path.join(folder, "patch.tcl"), "--report", os.path.join(folder, "map.rpt")]
        if args.small:
            inputs = ["--new", os.path.join(HERE, "new.v"), "--start", os.path.join(HERE, "start.v"),
                      "--def", os.path.join(HERE, "start.def")]
            status, said = run(command + inputs + ["--registers", os.path.join(HERE, "registers.txt")] + out)
            mapped = status == 0 and os.path.exists(out[1])
            print("%-28s %-5s %s" % ("registers.txt", "ok" if mapped else "WRONG", said[-1] if said else "no output"))
            right.append(mapped)
            for registers, expected in SMALL_LISTS:
                right.append(refused(registers, command + inputs + ["--registers", os.path.join(HERE, registers)] + out, expected))
            right.append(refused("two gates at most", command + inputs + ["--registers", os.path.join(HERE, "registers.txt"),
                                                                         "--gates", "2"] + out,
                                 "the cones need more than 2 spare gates"))
            patch = out[1]
            registers = os.path.join(HERE, "registers.txt")
        else:
            for number, (lines, expected) in enumerate(DESIGN_LISTS):
                registers = os.path.join(folder, "registers_%d.txt" % number)
                open(registers, "w").write("\n".join(lines) + "\n")
                right.append(refused("list %d" % (number + 1), command + ["--registers", registers] + out, expected))
            registers = os.path.join(ROOT, "eco2", "registers.txt")
            right.append(refused("three gates at most", command + ["--registers", registers, "--gates", "3"] + out,
                                 "the cones need more than 3 spare gates"))
            patch = args.patch
            if not patch:
                parser.error("--patch is needed without --small")
            inputs = []

        # The patch as written passes its own check, and fails it with two
        # inputs of one gate swapped.
        status, said = run(command + inputs + ["--registers", registers, "--check", patch])
        print("%-28s %-5s %s" % ("patch", "ok" if status == 0 else "WRONG", said[-1] if said else "no output"))
        right.append(status == 0)
        broken = os.path.join(folder, "swapped.tcl")
        inst = swapped(patch, broken)
        right.append(refused("swapped inputs of %s" % inst, command + inputs + ["--registers", registers, "--check", broken],
                             "next state differs from the new netlist"))

    name = "test-spare-map" if args.small else "test-eco2-map"
    if not all(right):
        print("%s: %d of %d cases judged wrongly" % (name, right.count(False), len(right)))
        return 1
    print("%s: PASS (wrong register lists, too few gates and a patch with swapped inputs are refused)" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
