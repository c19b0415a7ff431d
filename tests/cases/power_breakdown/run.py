#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py  The power breakdown rejects power tables it cannot account for
# ----------------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
NETLIST = os.path.join(HERE, "slice.v")

# instance, cell, internal, switching and leakage in uW
INSTANCES = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_L", 20.0, 15.0, 0.1),
    ("clkbuf_leaf_0_clk", "BUFx4_ASAP7_75t_L", 18.0, 30.0, 0.1),
    ("u_lane0.u_gate.u_icg", "ICGx1_ASAP7_75t_L", 4.0, 6.0, 0.05),
    ("u_delay_line.u_sram0.u_ram.clock_buffer", "BUFx4_ASAP7_75t_L", 3.0, 14.0, 0.1),
    ("ring_clk_delay1", "BUFx4_ASAP7_75t_L", 0.25, 0.1, 0.1),
    ("_001_", "TIEHIx1_ASAP7_75t_L", 0.0, 0.0, 0.02),
    ("u_ring.shift_q_tie", "TIELOx1_ASAP7_75t_L", 0.0, 0.0, 0.02),
    ("input1", "BUFx2_ASAP7_75t_L", 5.0, 9.0, 0.05),
    ("hold1", "BUFx2_ASAP7_75t_L", 0.4, 0.1, 0.05),
    ("u_lane0.s1_q", "SDFHx1_ASAP7_75t_L", 30.0, 4.0, 0.3),
    ("_002_", "INVx1_ASAP7_75t_L", 1.0, 2.0, 0.03),
    ("rebuffer1", "BUFx2_ASAP7_75t_SL", 2.0, 3.0, 0.6),
    ("_003_", "NAND2x1_ASAP7_75t_SL", 1.5, 2.5, 0.4),
    ("u_lane0.s2_q", "SDFHx1_ASAP7_75t_L", 25.0, 4.0, 0.3),
    ("hold2", "BUFx2_ASAP7_75t_L", 0.2, 0.05, 0.05),
    ("u_ted.acc_q", "SDFHx1_ASAP7_75t_L", 28.0, 5.0, 0.3),
    ("u_delay_line.u_sram0.u_ram", "fakeram_256x64", 3000.0, 10.0, 130.0),
    ("u_ring.shift_q", "SDFHx1_ASAP7_75t_L", 0.5, 0.1, 0.3),
    ("_004_", "XOR2x2_ASAP7_75t_L", 2.0, 3.0, 0.04),
    ("output1", "BUFx2_ASAP7_75t_L", 3.0, 20.0, 0.05),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0),
]
SRAM_ADDED_MW = 2.0

# Rows of the good table, as cells and total mW
EXPECTED = {
    "SRAMs": (1, 5.140),
    "clock network": (5, 0.111),
    "registers and lockup latches": (4, 0.098),
    "hold buffers, port inputs": (1, 0.001),
    "hold buffers, functional register to register": (1, 0.000),
    "port buffers": (2, 0.037),
    "repair buffers and inverters": (1, 0.006),
    "tie cells": (2, 0.000),
    "logic, u_lane0": (2, 0.007),
    "logic, output ports": (1, 0.005),
    "taps and fill": (2, 0.000),
}


def write_run(folder, rows, figures, header=None, tail=""):
    """A sign-off output folder with a power table and its figures."""
    header = header or "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write(header + "\n" + "".join(row + "\n" for row in rows) + tail)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"figures": figures}, handle)


def good_run():
    rows = []
    sums = [0.0, 0.0, 0.0]
    sram = 0.0
    for name, cell, *values in INSTANCES:
        watts = [value * 1e-6 for value in values]
        rows.append("\t".join([name, cell] + ["%.9g" % value for value in watts + [sum(watts)]]))
        sums = [total + value for total, value in zip(sums, watts)]
        if cell == "fakeram_256x64":
            sram += sum(watts)
    figures = {
        "power_mw": sum(sums) * 1e3 + SRAM_ADDED_MW,
        "internal_power_mw": sums[0] * 1e3,
        "switching_power_mw": sums[1] * 1e3,
        "leakage_power_mw": sums[2] * 1e3,
        "clock_power_mw": 0.111,
        "sequential_power_mw": 0.098,
        "combinational_power_mw": sum(sums) * 1e3 - sram * 1e3 - 0.209,
        "macro_power_mw": sram * 1e3 + SRAM_ADDED_MW,
    }
    return rows, figures


def without(figures, name):
    return {key: value for key, value in figures.items() if key != name}


def raised(figures, figure, step):
    return dict(figures, **{figure: figures[figure] + step})


def cut_line(rows, index):
    return rows[:index] + ["\t".join(rows[index].split("\t")[:3])] + rows[index + 1:]


def drop_column(rows):
    return ["\t".join(row.split("\t")[:4] + row.split("\t")[5:]) for row in rows]


# name, rows, figures, header (None for the good one), text after the last
# line end, and the failure that must appear
def cases(rows, figures):
    ghost = "ghost\tBUFx2_ASAP7_75t_L\t1e-06\t0\t0\t1e-06"
    drawing_fill = "FILLER_0_2\tFILLER_ASAP7_75t_L\t0\t0\t1e-09\t1e-09"
    return [
        ("missing", rows + [ghost], raised(figures, "power_mw", 0.001), None, "",
         "ghost (BUFx2_ASAP7_75t_L) is not in the netlist"),
        ("fill", rows + [drawing_fill], figures, None, "", "FILLER_0_2 (FILLER_ASAP7_75t_L) is not in the netlist"),
        ("sum", rows, raised(figures, "power_mw", 0.05), None, "", "mW of power against sign-off's"),
        ("truncated", cut_line(rows, 9), figures, None, "", "line 11: 3 fields, expected 6"),
        ("cut", rows[:-1], figures, None, rows[-1][:20], "the last line has no line end"),
        ("column", drop_column(rows), figures, "instance\tcell\tinternal_w\tswitching_w\ttotal_w", "",
         "no column leakage_w"),
        ("figure", rows, without(figures, "clock_power_mw"), None, "", "has no figure clock_power_mw"),
    ]


def run(folder, netlist=NETLIST):
    table = os.path.join(folder, "power_breakdown.txt")
    result = subprocess.run([sys.executable, SCRIPT, folder, netlist, table, "--settings", SETTINGS],
                            capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result, failures


def main():
    wrong = 0
    rows, figures = good_run()
    with tempfile.TemporaryDirectory() as scratch:
        folder = os.path.join(scratch, "good")
        write_run(folder, rows, figures)
        result, failures = run(folder)
        found = {}
        for line in result.stdout.splitlines():
            match = re.match(r"(\S.*?)\s{2,}(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+%$", line)
            if match:
                found.setdefault(match.group(1), (int(match.group(2)), float(match.group(3))))
        mismatched = [label for label, expected in EXPECTED.items() if found.get(label) != expected]
        right = result.returncode == 0 and not failures and not mismatched
        print("%-10s %-5s %s" % ("good", "ok" if right else "WRONG",
                                 "; ".join(failures) or ("rows differ: " + ", ".join(mismatched) if mismatched
                                                         else "passes")))
        if not right:
            print(result.stdout[-3000:] + result.stderr[-2000:])
            wrong += 1

        for name, bad_rows, bad_figures, header, tail, expected in cases(rows, figures):
            folder = os.path.join(scratch, name)
            write_run(folder, bad_rows, bad_figures, header, tail)
            result, failures = run(folder)
            right = result.returncode == 1 and any(expected in line for line in failures)
            print("%-10s %-5s %s" % (name, "ok" if right else "WRONG", "; ".join(failures) or "passes"))
            if not right:
                print(result.stdout[-2000:] + result.stderr[-2000:])
                wrong += 1

    if wrong:
        print("test-power-breakdown: %d of %d runs judged wrongly" % (wrong, len(cases(rows, figures)) + 1))
        return 1
    print("test-power-breakdown: PASS (a small slice is split into its groups, and an instance missing from the"
          " netlist, fill that draws power, a sum that misses power_mw, a truncated line, a table cut short, a missing"
          " column and a missing figure each fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
