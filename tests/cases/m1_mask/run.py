#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The M1 mask check rejects changed M1 shapes
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "m1_mask.py")


def run(base, eco, lefs):
    result = subprocess.run([sys.executable, CHECK, "--base", base, "--eco", eco, "--lef"] + lefs,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def rejected(base, text, lefs, detail):
    """Whether the check fails, naming detail, on an ECO DEF holding text."""
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(text)
        bad_eco = handle.name
    try:
        code, output = run(base, bad_eco, lefs)
    finally:
        os.unlink(bad_eco)
    print("\n".join(line for line in output.splitlines() if line.startswith("fail") or "M1 MASK" in line))
    return code != 0 and detail in output


def main():
    base, eco, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(eco).read()
    failures = 0

    code, output = run(base, eco, lefs)
    print(output.strip().splitlines()[-1])
    if code != 0:
        print("FAIL  the unaltered ECO layout does not pass")
        failures += 1

    # A pin's via moved 45 nm east, off the pin
    match = re.search(r"NEW M1 \( (\d+) (\d+) \) VIA12", text)
    x, y = int(match.group(1)), int(match.group(2))
    moved = text[:match.start()] + f"NEW M1 ( {x + 45} {y} ) VIA12" + text[match.end():]
    if not rejected(base, moved, lefs, "outside every pin"):
        print("FAIL  a via moved off its pin is not found")
        failures += 1

    # An M1 wire, which the check does not read
    wire = text[:match.start()] + f"NEW M1 ( {x} {y} ) ( {x + 90} * ) NEW M1 ( {x} {y} ) VIA12" + text[match.end():]
    if not rejected(base, wire, lefs, "is not read by this check"):
        print("FAIL  an M1 wire is not refused")
        failures += 1

    # A cell moved one site
    cell = re.search(r"(- spare_g\d+_inv_0 \S+ \+ PLACED \( )(\d+)", text)
    shifted = text[:cell.start(2)] + str(int(cell.group(2)) + 54) + text[cell.end(2):]
    if not rejected(base, shifted, lefs, "cells differ"):
        print("FAIL  a moved cell is not found")
        failures += 1

    if failures:
        print(f"test-m1-mask: FAIL ({failures} bad inputs passed)")
        return 1
    print("test-m1-mask: PASS (a via off its pin, an M1 wire and a moved cell are refused)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
