#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The stage slack table rejects doctored reports
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "stage_slack.py")

# report, expected failure (None: must pass)
CASES = [
    ("balanced.raw", None),
    ("negative.raw", "S4: negative slack -12.4 ps"),
    ("spread.raw", "out: 166.4 ps above the tightest stage"),
    ("unmatched.raw", "S7: no endpoint matches the stage"),
]


def main():
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for report, expected in CASES:
            table = os.path.join(folder, report + ".txt")
            result = subprocess.run([sys.executable, SCRIPT, os.path.join(HERE, report), table],
                                    capture_output=True, text=True)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            if expected is None:
                right = result.returncode == 0 and not failures
            else:
                right = result.returncode != 0 and any(expected in line for line in failures)
            print("%-14s %-5s %s" % (report, "ok" if right else "WRONG", "; ".join(failures) or "passes"))
            if not right:
                print(result.stdout[-2000:] + result.stderr[-2000:])
                wrong += 1
    if wrong:
        print("test-stage-slack: %d of %d reports judged wrongly" % (wrong, len(CASES)))
        return 1
    print("test-stage-slack: PASS (the balanced report passes, the doctored ones fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
