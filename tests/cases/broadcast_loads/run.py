#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The broadcast load count rejects hand-written netlists
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "broadcast_loads.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

# netlist, failures that must appear, text that must not
CASES = [
    ("fanout.v", ["u_phase.phase_copy_q[0][0][9]$_DFF_P_ drives 25 loads"], "s3_mu_q"),
    ("unmatched.v", ["no register matches the broadcast names"], None),
]


def main():
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for netlist, expected, absent in CASES:
            table = os.path.join(folder, netlist + ".txt")
            result = subprocess.run([sys.executable, SCRIPT, os.path.join(HERE, netlist), table, "--settings", SETTINGS],
                                    capture_output=True, text=True)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            right = (result.returncode != 0
                     and all(any(text in line for line in failures) for text in expected)
                     and not (absent and any(absent in line for line in failures)))
            print("%-12s %-5s %s" % (netlist, "ok" if right else "WRONG", "; ".join(failures) or "passes"))
            if not right:
                print(result.stdout[-2000:] + result.stderr[-2000:])
                wrong += 1
    if wrong:
        print("test-broadcast-loads: %d of %d netlists judged wrongly" % (wrong, len(CASES)))
        return 1
    print("test-broadcast-loads: PASS (25 loads behind buffers and an empty match both fail, 24 loads pass)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
