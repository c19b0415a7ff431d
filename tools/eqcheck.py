#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck.py  Job, inputs and run of an eqcheck proof
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

EXITS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist is refused",
    4: "the job, a library or the reference is refused",
    5: "the checker could not run",
}


# ============================================================================
# Inputs
# ============================================================================

# Exits as the checker does when it cannot run, never as a found difference.
def stop(message):
    print("equivalence: FAIL, %s" % message)
    sys.exit(5)


# The layout's own read_libraries is run with stand-ins for the readers, so
# the proof takes exactly the libraries that the layout stages read.
def layout_settings(path):
    script = "\n".join([
        "source %s" % path,
        "proc read_lef {args} {}",
        "proc read_liberty {args} { puts \"lib [lindex $args end]\" }",
        "read_libraries",
        "puts \"tap $tap_master\"",
    ])
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        stop("%s could not be read: %s" % (path, (result.stderr.strip().splitlines() or ["no message"])[0]))
    libraries = []
    tap = None
    for line in result.stdout.splitlines():
        kind, _, value = line.partition(" ")
        if kind == "lib":
            libraries.append(value)
        elif kind == "tap":
            tap = value
    if not libraries:
        stop("%s names no libraries" % path)
    return libraries, tap


def write_reference(design, libraries, parameters, removed, threads, inputs):
    command = ["gatesyn", "ref", "--top", design["top"], "--threads", str(threads)]
    for library in libraries:
        command += ["--lib", library]
    for folder in design.get("inc") or []:
        command += ["-I", folder]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = ["%s=%s" % item for item in defines.items()]
    for define in defines:
        command += ["-D", define]
    for parameter in parameters:
        command += ["-G", parameter]
    for port in removed:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs, "reference.v"),
                "--findings", os.path.join(inputs, "reference.findings")]
    command += design["files"]
    log_path = os.path.join(inputs, "reference.log")
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        print(open(log_path).read()[-3000:])
        stop("the reference was not written (exit %d)" % code)


# An output that the reference lacks becomes a wire of the netlist copy, so
# the logic behind it stays and is simply not compared.
def strip_outputs(source, target, removed):
    text = open(source).read()
    header, end, body = text.partition(");")
    for port in removed:
        header, ports = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*$)" % (port, port), "", header)
        body, declarations = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body, count=1, flags=re.M)
        if ports != 1 or declarations != 1:
            stop("%s is no output of %s" % (port, source))
    with open(target, "w") as handle:
        handle.write(header + end + body)


# ============================================================================
# Job file
# ============================================================================

def quoted(names):
    return "[%s]" % ", ".join("'%s'" % name for name in names)


def write_job(path, top, libraries, clocks, held, ignored, threads, wall):
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
    ]

    # With two clocks the checker needs the control rule off, which leaves
    # glitches and crossings to the sign-off run.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {%s}" % ", ".join("%s: %s" % pair for pair in held))
    if ignored:
        lines.append("ignored_cells: %s" % quoted(ignored))
    lines += [
        "hints: ['inputs/stages']",
        "threads: %d" % threads,
        "budget_wall_s: %d" % wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Proves a netlist equal to the RTL.")
    parser.add_argument("run_dir")
    parser.add_argument("netlist")
    parser.add_argument("stages", help="inner stages of synthesis, as hints")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=0|1 held during the proof")
    parser.add_argument("--remove-output", action="append", default=[], help="output left out on both sides")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=1200, help="seconds before the proof gives up")
    args = parser.parse_args()

    for path in (args.netlist, args.stages):
        if not os.path.exists(path):
            stop("%s is missing" % path)
    design = json.load(open(args.design))
    libraries, tap = layout_settings(args.settings)
    clocks = [clock["port"] for clock in design["clocks"]]
    held = [tuple(item.split("=", 1)) for item in args.hold]

    # The checker refuses a path through a link and inputs in its own folder.
    run_dir = os.path.realpath(args.run_dir)
    inputs = os.path.join(run_dir, "inputs")
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(inputs)

    write_reference(design, libraries, args.parameter, args.remove_output, args.threads, inputs)
    strip_outputs(args.netlist, os.path.join(inputs, "netlist.v"), args.remove_output)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    write_job(os.path.join(run_dir, "job.yaml"), design["top"], libraries, clocks, held,
              [tap] if tap else [], args.threads, args.wall)

    with open(os.path.join(run_dir, "run.log"), "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run_dir,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    lines = open(os.path.join(run_dir, "run.log")).read().splitlines()
    print("\n".join(line for line in lines if "Verdict:" in line) if code == 0 else "\n".join(lines[-20:]))
    verdict = "PASS" if code == 0 else "FAIL"
    print("equivalence: %s, %s (exit %d), %s" % (verdict, EXITS.get(code, "unknown"), code, args.netlist))
    return 0 if code == 0 else code


if __name__ == "__main__":
    sys.exit(main())
