#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The hold buffer count rejects buffers it cannot place
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "hold_buffers.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

# Every class of classes.v holds exactly these buffers.
COUNTS = {
    "scan links": 2,
    "port inputs": 1,
    "functional register to register": 1,
    "SRAM input pins": 1,
    "ring domain and between the clocks": 1,
    "anything else": 1,
    "total": 7,
}

# name, change to classes.v, failure that must appear
CASES = [
    ("floating", ("hold5 (.A(f3_qn)", "hold5 (.A(floating)"), "cannot classify hold5: net floating has no driver"),
    ("idle", ("hold7 (.A(f4_qn), .Y(q_out))", "hold7 (.A(f4_qn), .Y(idle))"), "cannot classify hold7: it drives no pin or port"),
    ("inverter", ("BUFx2_ASAP7_75t_L hold4", "INVx1_ASAP7_75t_L hold4"), "hold4 is a INVx1_ASAP7_75t_L, not a buffer"),
    ("renamed", ("hold", "pad"), "no hold buffer"),
]


def run(netlist, folder):
    table = os.path.join(folder, os.path.basename(netlist) + ".txt")
    result = subprocess.run([sys.executable, SCRIPT, netlist, table, "--settings", SETTINGS],
                            capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result, failures


def main():
    wrong = 0
    source = os.path.join(HERE, "classes.v")
    with tempfile.TemporaryDirectory() as folder:
        result, failures = run(source, folder)
        counts = {}
        for line in result.stdout.splitlines():
            match = re.match(r"(\S.*?)\s{2,}(\d+)\s+[\d.]+$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
        right = result.returncode == 0 and not failures and all(counts.get(k) == v for k, v in COUNTS.items())
        print("%-10s %-5s %s" % ("classes", "ok" if right else "WRONG", "; ".join(failures) or "passes"))
        if not right:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            wrong += 1

        text = open(source).read()
        for name, (old, new), expected in CASES:
            if old not in text:
                print("%-10s WRONG the change %r finds nothing in classes.v" % (name, old))
                wrong += 1
                continue
            netlist = os.path.join(folder, name + ".v")
            with open(netlist, "w") as handle:
                handle.write(text.replace(old, new))
            result, failures = run(netlist, folder)
            right = result.returncode != 0 and any(expected in line for line in failures)
            print("%-10s %-5s %s" % (name, "ok" if right else "WRONG", "; ".join(failures) or "passes"))
            if not right:
                print(result.stdout[-2000:] + result.stderr[-2000:])
                wrong += 1
    if wrong:
        print("test-hold-buffers: %d of %d netlists judged wrongly" % (wrong, len(CASES) + 1))
        return 1
    print("test-hold-buffers: PASS (one buffer of each class is counted, and a floating, an idle, an inverting and"
          " a missing hold buffer each fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
