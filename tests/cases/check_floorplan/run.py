#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The floorplan check rejects a moved pin and a resized die
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "check_floorplan.py")
MOVED_PIN = "east_out_data[5]"


def run(args, def_file):
    command = [sys.executable, CHECK, "--def", def_file] + args
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    args = sys.argv[1:]
    def_file = args[args.index("--def") + 1]
    rest = args[:args.index("--def")] + args[args.index("--def") + 2:]

    code, output = run(rest, def_file)
    if code != 0:
        print(output)
        print("test-check-floorplan: the check fails on the good layout")
        return 1

    # Move one east output 1.92 um up, away from the west input level with it.
    text = open(def_file).read()
    escaped = re.escape(MOVED_PIN)
    pattern = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)" % escaped, re.S)
    moved, count = pattern.subn(lambda m: "%s%s %d" % (m.group(1), m.group(2), int(m.group(3)) + 1920), text, count=1)
    if count != 1:
        print("test-check-floorplan: pin %s not found in %s" % (MOVED_PIN, def_file))
        return 1
    if not rejected(rest, moved, "FAIL  east and west pins in mirror order", MOVED_PIN):
        print("test-check-floorplan: the moved pin %s was not caught" % MOVED_PIN)
        return 1

    # The die of another size: 10.8 um wider and 7.2 um taller, still 1.5:1
    resized, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                             lambda m: "DIEAREA ( 0 0 ) ( %d %d )" % (int(m.group(1)) + 10800, int(m.group(2)) + 7200),
                             text, count=1)
    if count != 1:
        print("test-check-floorplan: no DIEAREA in %s" % def_file)
        return 1
    if not rejected(rest, resized, "FAIL  die ", "against the frozen"):
        print("test-check-floorplan: the resized die was not caught")
        return 1
    print("test-check-floorplan: PASS (good layout passes, moved pin %s and resized die fail)" % MOVED_PIN)
    return 0


def rejected(args, text, failure, detail):
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(text)
        bad_def = handle.name
    try:
        code, output = run(args, bad_def)
    finally:
        os.unlink(bad_def)
    print("\n".join(line for line in output.splitlines() if line.startswith("FAIL") or "FLOORPLAN" in line))
    return code != 0 and any(line.startswith(failure) and detail in line for line in output.splitlines())


if __name__ == "__main__":
    sys.exit(main())
