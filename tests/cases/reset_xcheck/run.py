#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The reset check rejects its two bad inputs
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "reset_xcheck", "reset_xcheck.py")


def run_patched(out, patch, command):
    result = subprocess.run([sys.executable, SCRIPT, "--design", "design.json", "--patch", os.path.join(HERE, patch),
                             "--out", out] + command, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 0:
        print(result.stderr, end="")
    return result.returncode, result.stdout.splitlines()


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "--":
        print("usage: run.py OUT_DIR -- SIMULATOR_COMMAND")
        return 1
    out = sys.argv[1]
    command = sys.argv[2:]
    missed = []

    # Without its reset in the gate enable, the estimate stays unknown, so
    # both captures must show it.
    code, lines = run_patched(out, "ungated_reset.patch", command)
    if not (code != 0 and all(
            any(line.startswith("FAIL") and "capture %s is" % when in line and "estimate xxxxxxxx" in line
                for line in lines)
            for when in ("after reset", "after a combined sum"))):
        missed.append("the unknown estimate of ungated_reset.patch")

    # Released before the first ring edge, the core samples unknown ring
    # requests, and the capture reports a pending copy that was never written.
    code, lines = run_patched(out, "early_core_release.patch", command)
    if not (code != 0 and any(line.startswith("FAIL") and "capture after reset is c" in line for line in lines)):
        missed.append("the early core release of early_core_release.patch")

    if missed:
        print("test-reset-xcheck: not caught: %s" % "; ".join(missed))
        return 1
    print("test-reset-xcheck: PASS (the ungated estimate and the core released before the first ring edge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
