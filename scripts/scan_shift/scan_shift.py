#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16


def read_chains(path):
    """Chain headers of chains.txt, checked against the flops listed under them."""
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[4::2], words[5::2]))
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(fields["flops"]), "inverting": int(fields["inverting"]), "listed": 0})
        elif chains:
            chains[-1]["listed"] += 1
    problems = []
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        problems.append("chains %s listed, not 0 to %d" % ([chain["index"] for chain in chains], CHAINS - 1))
    for chain in chains:
        if chain["listed"] != chain["flops"]:
            problems.append("chain %d states %d flops and lists %d" % (chain["index"], chain["flops"], chain["listed"]))
        if chain["scan_in"] != "scan_in[%d]" % chain["index"] or chain["scan_out"] != "scan_out[%d]" % chain["index"]:
            problems.append("chain %d runs from %s to %s" % (chain["index"], chain["scan_in"], chain["scan_out"]))
        if chain["inverting"] != chain["flops"] % 2:
            problems.append("chain %d has %d inverting flops but states inverting %d"
                            % (chain["index"], chain["flops"], chain["inverting"]))
    return chains, problems


def write_chain_package(path, chains):
    words = ["32'h%08x" % (chain["inverting"] << 16 | chain["flops"]) for chain in chains]
    with open(path, "w") as handle:
        handle.write("package scan_chains;\n")
        handle.write("    localparam logic [31:0] WORDS [%d] = '{%s};\n" % (len(words), ", ".join(words)))
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="build folder, which gets files.f")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command that reads OUT/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    if not command:
        print("SCAN SHIFT FAIL: no simulator command")
        return 1
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print("SCAN SHIFT FAIL: %s is missing" % path)
            return 1
    os.makedirs(args.out, exist_ok=True)

    chains, problems = read_chains(args.chains)
    for problem in problems:
        print("FAIL  " + problem)
    if problems:
        print("SCAN SHIFT FAIL: %s does not describe %d chains" % (args.chains, CHAINS))
        return 1
    package = os.path.join(args.out, "scan_chains.sv")
    write_chain_package(package, chains)

    # Cell models
    models = os.path.join(args.out, "cells.v")
    result = subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"), models, args.netlist],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        print("SCAN SHIFT FAIL: cell models")
        return 1

    # Simulation
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for line in open(os.path.join(args.out, "cells.f")):
            handle.write(line)
        for path in (args.netlist, package, os.path.join(HERE, "scan_shift_tb.sv")):
            handle.write(os.path.abspath(path) + "\n")
    log_path = os.path.join(args.out, "shift.log")
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = open(log_path).read().splitlines()

    report = [line for line in lines if line.startswith(("chain ", "FAIL", "SCAN SHIFT")) or line[:5].strip().isdigit()]
    print("\n".join(report))
    passed = code == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines) \
        and not any(line.startswith(("FAIL", "SCAN SHIFT FAIL")) for line in lines)
    if not passed and not any(line.startswith("SCAN SHIFT FAIL") for line in report):
        print("\n".join(lines[-20:]))
        print("SCAN SHIFT FAIL: the simulation ended with code %d, see %s" % (code, log_path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
