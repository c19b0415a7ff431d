#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Simulation models of the cells a netlist uses
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

# Cells that Liberty gives no function for, and the models that stand in
PROJECT_MODELS = {
    "ICGx1_ASAP7_75t_L": "sim/ICGx1_ASAP7_75t_L.v",
    "fakeram_256x64":    "sim/fakeram_256x64.v",
}

# Taps, fillers and decaps have supply pins only.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "parameter", "localparam"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def used_cells(netlist_paths):
    """Masters instantiated in the netlists, less the modules they define."""
    masters = set()
    defined = set()
    for path in netlist_paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        defined.update(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text))
        for master, _ in INSTANCE.findall(text):
            if master not in KEYWORDS:
                masters.add(master)
    return masters - defined


def liberty_files(vts):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in sorted(vts):
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (family, VT_NAMES[vt]))))
            if not found:
                raise RuntimeError("no %s %s Liberty file in %s (is FLOW_HOME set?)" % (family, VT_NAMES[vt], lib_dir))
            files.append(found[-1])
    return files


def liberty_models(files, work_dir):
    """Every cell of the files as a Verilog module, by Yosys's read_liberty."""
    script = os.path.join(work_dir, "read_liberty.ys")
    output = os.path.join(work_dir, "liberty_cells.v")
    with open(script, "w") as handle:
        for path in files:
            handle.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % path)
        handle.write("write_verilog -noattr %s\n" % output)
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("yosys failed on the Liberty files:\n" + result.stdout + result.stderr)
    text = open(output).read()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", text, re.S | re.M)}


def main():
    parser = argparse.ArgumentParser(description="Write the cell models that a gate netlist needs.")
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells = used_cells(args.netlists)
    vts = {match.group(1) for match in (re.search(r"_ASAP7_75t_(L|SL|R)$", cell) for cell in cells) if match}

    try:
        with tempfile.TemporaryDirectory() as work_dir:
            models = liberty_models(liberty_files(vts), work_dir) if vts else {}
    except (RuntimeError, OSError) as error:
        print("cell_models: %s" % error)
        return 1

    sections = []
    files = []
    missing = []
    for cell in sorted(cells):
        if cell in PROJECT_MODELS:
            files.append(os.path.join(ROOT, PROJECT_MODELS[cell]))
        elif PHYSICAL_ONLY.match(cell):
            sections.append("module %s;\nendmodule\n" % cell)
        elif cell in models and not cell.startswith("ICG"):
            sections.append(models[cell])
        else:
            missing.append(cell)
    if missing:
        print("cell_models: no model for %s" % ", ".join(missing))
        return 1

    with open(args.output, "w") as handle:
        handle.write("// Cell models from Liberty, for %d cell types\n\n" % len(cells))
        handle.write("\n".join(sections))
    with open(os.path.splitext(args.output)[0] + ".f", "w") as handle:
        for path in files + [os.path.abspath(args.output)]:
            handle.write(path + "\n")
    print("cell_models: %d cell types, %d from Liberty, %d project models" % (len(cells), len(sections), len(files)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
