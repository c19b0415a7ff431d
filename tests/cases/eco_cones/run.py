#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The ECO cone script rejects wrong register lists
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "eco_cones.py")

# register list, expected refusal
CASES = [
    ("changed_as_new.txt", "register u_config.snapshot_q[49] is listed as new but present"),
    ("new_left_out.txt", "registers of the new netlist missing from the layout and not listed: u_config.hold_seen_q"),
    ("unknown_kind.txt", "each register is 'new' or 'changed'"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the ECO cone script on register lists it must refuse.")
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for registers, expected in CASES:
            result = subprocess.run([sys.executable, SCRIPT, "--new", args.new, "--start", args.start,
                                     "--registers", os.path.join(HERE, registers), "--liberty", *args.liberty,
                                     "--tcl", os.path.join(folder, "patch.tcl"), "--report", os.path.join(folder, "cones.rpt")],
                                    capture_output=True, text=True, cwd=ROOT)
            said = (result.stdout + result.stderr).strip().splitlines()
            right = result.returncode != 0 and any(expected in line for line in said)
            print("%-22s %-5s %s" % (registers, "ok" if right else "WRONG", said[-1] if said else "no output"))
            if not right:
                wrong += 1
    if wrong:
        print("test-eco1-cones: %d of %d register lists judged wrongly" % (wrong, len(CASES)))
        return 1
    print("test-eco1-cones: PASS (a changed register listed as new, a new one left out and an unknown kind are refused)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
