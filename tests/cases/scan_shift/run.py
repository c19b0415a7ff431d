#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The scan shift simulation rejects a broken chain
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "scan_shift", "scan_shift.py")
BROKEN_CHAIN = 9


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "--":
        print("usage: run.py OUT_DIR -- SIMULATOR_COMMAND")
        return 1
    out = sys.argv[1]
    command = [sys.executable, SCRIPT, "--netlist", os.path.join(HERE, "broken_chain.v"),
               "--chains", os.path.join(HERE, "broken_chain.chains"), "--out", out] + sys.argv[2:]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL  chain")]

    # Only chain 9 skips a flop, so every other chain must pass.
    caught = result.returncode != 0 and len(failures) == 1 and failures[0].startswith("FAIL  chain %d:" % BROKEN_CHAIN)
    if not caught:
        print(result.stderr, end="")
        print("test-scan-shift: the broken chain %d was not caught alone" % BROKEN_CHAIN)
        return 1
    print("test-scan-shift: PASS (chain %d, one flop short, fails and the other 15 pass)" % BROKEN_CHAIN)
    return 0


if __name__ == "__main__":
    sys.exit(main())
