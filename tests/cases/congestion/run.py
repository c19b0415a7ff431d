#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The congestion report refuses bad routes and grids
# ----------------------------------------------------------------------------

import argparse
import os
import shlex
import subprocess
import sys
import tempfile

REPORT = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "congestion.py")


def run(grid_text, settings, options):
    with tempfile.TemporaryDirectory() as folder:
        grid = os.path.join(folder, "gcells.txt")
        with open(grid, "w") as handle:
            handle.write(grid_text)
        command = [sys.executable, REPORT, grid, "--settings"] + settings + \
                  ["--report", os.path.join(folder, "report.txt"), "--tiles", os.path.join(folder, "tiles.txt")] + options
        result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def first_column(text, layer):
    """Index in a gcell line of a layer's capacity, after the key."""
    for line in text.splitlines():
        if line.startswith("layers"):
            return 6 + 3 * line.split()[1:].index(layer)
    raise ValueError("no layers line")


def edit_gcells(text, change):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "gcell":
            fields = change(fields)
            line = " ".join(fields)
        lines.append(line)
    return "\n".join(lines) + "\n"


# ============================================================================
# Bad inputs
# ============================================================================

# M4 left out of the layer list and of every gcell
def missing_layer(text):
    column = first_column(text, "M4")
    text = edit_gcells(text, lambda fields: fields[:1 + column] + fields[1 + column + 3:])
    return "\n".join(" ".join(field for field in line.split() if field != "M4") if line.startswith("layers") else line
                     for line in text.splitlines()) + "\n"


# No wire crosses a gcell edge, as on a database that the router left bare
def no_routes(text):
    def bare(fields):
        for index in range(9, len(fields), 3):
            fields[index] = "0"
        return fields
    text = edit_gcells(text, bare)
    return "\n".join("guides    0" if line.startswith("guides") else line for line in text.splitlines()) + "\n"


# Two wires more than M3 has tracks in one gcell of the middle
def overflowed(text):
    column = first_column(text, "M3")
    def crowd(fields):
        if fields[1:3] == ["150", "100"]:
            fields[2 + column] = "%g" % (float(fields[1 + column]) + 2)
        return fields
    return edit_gcells(text, crowd)


# Every free track of M2 to M4 taken in one 4 by 4 tile of the middle
def full_tile(text):
    columns = [first_column(text, layer) for layer in ("M2", "M3", "M4")]
    def fill(fields):
        if 148 <= int(fields[1]) < 152 and 100 <= int(fields[2]) < 104:
            for column in columns:
                capacity, usage, demand = (float(value) for value in fields[1 + column:4 + column])
                fields[3 + column] = "%g" % (capacity - usage + demand)
                fields[2 + column] = "%g" % capacity
        return fields
    return edit_gcells(text, fill)


def router_line(text, value):
    lines = []
    for line in text.splitlines():
        if line.startswith("router") and line.split()[1] == "tightest_percent":
            if value is None:
                continue
            line = "router    tightest_percent %s" % value
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limits", default="")
    args = parser.parse_args()
    limits = shlex.split(args.limits)
    text = open(args.grid).read()

    # name, grid, limits, exit code, part of the failure line
    cases = [
        ("the grid as written", text, limits, 0, ""),
        ("a routing layer missing", missing_layer(text), [], 1, "no gcell figures for routing layer M4"),
        ("no routes", no_routes(text), [], 1, "has no global routes"),
        ("overflow on M3", overflowed(text), limits or ["--max-overflow", "0"], 1, "overflow on M3"),
        ("a full tile on M2 to M4", full_tile(text), limits or ["--max-tile", "lower", "90"], 1, "tightest tile on lower"),
        ("the router's area at 99%", router_line(text, 99), limits or ["--max-router-tightest", "90"], 1,
         "router's tightest area 99%"),
        ("the router's area not given", router_line(text, None), limits or ["--max-router-tightest", "90"], 1,
         "router gave no tightest area"),
    ]
    failed = 0
    for name, case_text, options, wanted, line in cases:
        code, output = run(case_text, args.settings, options)
        refused = [text_line for text_line in output.splitlines() if text_line.startswith("FAIL")]
        good = code == wanted and (not line or any(line in text_line for text_line in refused))
        print("%-5s %s%s" % ("ok" if good else "FAIL", name, (": " + refused[0]) if refused else ""))
        failed += not good
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
