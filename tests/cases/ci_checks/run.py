#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The CI checks reject a constraint that matches nothing
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

CASE = os.path.join("tests", "cases", "ci_checks", "unmatched.sdc")


def main():
    command = sys.argv[1:]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, CI_SDC=CASE))
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for line in failures:
        print(line)
    caught = result.returncode != 0 and any("u_no_such_block" in line for line in failures)
    if not caught:
        print(result.stdout[-2000:])
        print("test-ci-flow: the unmatched constraint in %s was not caught" % CASE)
        return 1
    print("test-ci-flow: PASS (%s fails the checks)" % CASE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
