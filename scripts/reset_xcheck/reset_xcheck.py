#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py  Four-state reset simulation of the RTL or a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

import cell_models  # noqa: E402


TESTBENCH = "scripts/reset_xcheck/reset_xcheck_tb.sv"


def rtl_sources(design_path, patch, out):
    """Models, RTL and testbench, from a patched copy when a patch is given."""
    design = json.load(open(design_path))
    names = design["files"] + [TESTBENCH]
    files = [os.path.join(ROOT, name) for name in names]
    if patch:
        # The patch applies to a copy, so that the checkout stays as it is.
        copy = os.path.join(out, "source")
        shutil.rmtree(copy, ignore_errors=True)
        for name in names:
            os.makedirs(os.path.dirname(os.path.join(copy, name)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
        result = subprocess.run(["git", "apply", "-p1", os.path.abspath(patch)], cwd=copy,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("%s does not apply:\n%s%s" % (patch, result.stdout, result.stderr))
        files = [os.path.join(copy, name) for name in names]
    models = [os.path.join(ROOT, path) for path in cell_models.PROJECT_MODELS.values()]
    return models + files


def netlist_sources(netlist, out):
    models = os.path.join(out, "cells.v")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "scan_shift", "cell_models.py"),
                             models, netlist], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        raise RuntimeError("cell models: " + result.stdout + result.stderr)
    listed = [line.strip() for line in open(os.path.join(out, "cells.f")) if line.strip()]
    return listed + [os.path.abspath(netlist), os.path.join(ROOT, TESTBENCH)]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation from an unknown start through both resets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL")
    source.add_argument("--netlist")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--out", required=True, help="build folder, which gets files.f")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command that reads OUT/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    if not command:
        print("RESET XCHECK FAIL: no simulator command")
        return 1
    source_file = args.design or args.netlist
    if not os.path.isfile(source_file):
        print("RESET XCHECK FAIL: %s is missing" % source_file)
        return 1
    os.makedirs(args.out, exist_ok=True)

    try:
        if args.design:
            sources = rtl_sources(args.design, args.patch, args.out)
        else:
            sources = netlist_sources(args.netlist, args.out)
    except (RuntimeError, OSError, KeyError) as error:
        print("RESET XCHECK FAIL: %s" % error)
        return 1

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in sources:
            handle.write(path + "\n")
    log_path = os.path.join(args.out, "xcheck.log")
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = open(log_path).read().splitlines()

    report = [line for line in lines if line.startswith(("capture", "FAIL", "RESET XCHECK"))]
    print("\n".join(report))
    passed = code == 0 and any(line.startswith("RESET XCHECK PASS") for line in lines) \
        and not any(line.startswith(("FAIL", "RESET XCHECK FAIL")) for line in lines)
    if not passed and not any(line.startswith("RESET XCHECK FAIL") for line in report):
        print("\n".join(lines[-20:]))
        print("RESET XCHECK FAIL: the simulation ended with code %d, see %s" % (code, log_path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
