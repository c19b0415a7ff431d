#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The clock tree check rejects a deep clock tree
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

CASE = os.path.join("tests", "cases", "clock_tree")
OUT = os.path.join(os.environ.get("BUILD_DIR", "build"), "sims", "clock_tree")


def main():
    layout = sys.argv[1:]
    environment = dict(os.environ,
                       CLOCK_TREE_DB=os.path.join(OUT, "deep_tree.odb"),
                       CLOCK_TREE_SDC=os.path.join(CASE, "deep_tree.sdc"),
                       CLOCK_TREE_REPORT=os.path.join(OUT, "deep_tree.rpt"))
    os.makedirs(OUT, exist_ok=True)

    result = subprocess.run(layout + [os.path.join(CASE, "deep_tree.tcl")], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("test-clock-tree: the database of the case could not be made")
        return 1

    result = subprocess.run(layout + [os.path.join("scripts", "clock_tree.tcl")], capture_output=True, text=True, env=environment)
    lines = result.stdout.splitlines()
    report = [line for line in lines if line.split()[:1] and line.split()[0] in ("clock", "clk", "ring_clk", "FAIL")
              or line.startswith("CLOCK TREE")]
    print("\n".join(report))

    # Thirty buffers put clk far over the limit, while ring_clk has one.
    failures = [line for line in lines if line.startswith("FAIL")]
    caught = result.returncode != 0 and len(failures) == 1 and failures[0].startswith("FAIL  clk: insertion")
    if not caught:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("test-clock-tree: the deep tree of clk was not caught alone")
        return 1
    print("test-clock-tree: PASS (clk behind thirty buffers fails, ring_clk passes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
