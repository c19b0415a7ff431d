#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The reset check rejects an estimate gate that ignores reset
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "reset_xcheck", "reset_xcheck.py")


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "--":
        print("usage: run.py OUT_DIR -- SIMULATOR_COMMAND")
        return 1
    out = sys.argv[1]
    command = [sys.executable, SCRIPT, "--design", "design.json", "--patch", os.path.join(HERE, "ungated_reset.patch"),
               "--out", out] + sys.argv[2:]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")

    # Without its reset in the gate enable, the estimate stays unknown, so
    # both captures must show it.
    lines = result.stdout.splitlines()
    caught = result.returncode != 0 and all(
        any(line.startswith("FAIL") and "capture %s is" % when in line and "estimate xxxxxxxx" in line for line in lines)
        for when in ("after reset", "after a combined sum"))
    if not caught:
        print(result.stderr, end="")
        print("test-reset-xcheck: the unknown estimate of ungated_reset.patch was not caught")
        return 1
    print("test-reset-xcheck: PASS (the estimate gate without reset leaves the estimate unknown)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
