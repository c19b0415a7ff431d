#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The SLVT share check rejects hand-written netlists
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "vt_share.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

# netlist, expected failure
CASES = [
    ("slvt_heavy.v", "SLVT share 40.0% is over 32%"),
    ("taps_only.v", "no standard cell in the netlist"),
]


def main():
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for netlist, expected in CASES:
            table = os.path.join(folder, netlist + ".txt")
            result = subprocess.run([sys.executable, SCRIPT, os.path.join(HERE, netlist), table, "--settings", SETTINGS],
                                    capture_output=True, text=True)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            right = result.returncode != 0 and any(expected in line for line in failures)
            print("%-14s %-5s %s" % (netlist, "ok" if right else "WRONG", "; ".join(failures) or "passes"))
            if not right:
                print(result.stdout[-2000:] + result.stderr[-2000:])
                wrong += 1
    if wrong:
        print("test-vt-share: %d of %d netlists judged wrongly" % (wrong, len(CASES)))
        return 1
    print("test-vt-share: PASS (an SLVT share of 40% with taps beside it, and a netlist of taps alone, both fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
