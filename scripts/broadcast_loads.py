#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# broadcast_loads.py  Loads of each phase and estimate broadcast register
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import netlist as reader

LOAD_LIMIT = 24

# Registers of the broadcast, by instance name. In the recursion these are
# the estimate and every register that carries it on to the lane phase
# registers (the ramp path, the lane accumulators, the lane phase registers
# and their copies, and the copies of the ramp selects). In the lanes they
# are the per-stage mu registers and their digit copies. The gains, shifts,
# block length and slice index are configuration and are not counted.
BROADCAST = re.compile(
    r"^u_phase\.(estimate_q|u3_before_q|u4_(delta|before|after)_q"
    r"|u5_(unit_copy|before|after)_q|u6_(offset|step|before|after)_q"
    r"|ramp_(step|end)_q|start_copy_q|finish_copy_q|lane_acc_q|phase_copy_q)\["
    r"|^u_lane\d\.u_window\.s2_mu_q\["
    r"|^u_lane\d\.g_interp\[\d\]\.u_farrow\.s\d_(mu|mu_lower|upper_copy|lower_copy)_q\["
)

# Loads are counted through these, so that buffering hides no fan-out.
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def group_name(register):
    """Register name without bit, lane and interpolator indices."""
    name = re.sub(r"\$.*$", "", register)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"u_lane\d", "u_lane*", name)
    return re.sub(r"g_interp\[\d\]", "g_interp[*]", name)


def count_loads(design, cells, loads_of, register):
    """Input pins and output ports reached from the register through repeaters."""
    master, connections = design.instances[register]
    cell = cells[master]
    pending = [net for pin, net in reader.pin_nets(cell, connections) if pin in cell.outputs() and net]
    seen = set()
    count = 0
    while pending:
        net = design.net(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads_of.get(net, []):
            load_master = design.instances[instance][0] if instance else ""
            if REPEATER.match(load_master):
                load_cell = cells[load_master]
                load_pins = reader.pin_nets(load_cell, design.instances[instance][1])
                pending += [n for p, n in load_pins if p in load_cell.outputs() and n]
            else:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Count the loads of every phase and estimate broadcast register.")
    parser.add_argument("netlist", help="flat gate netlist of a layout stage")
    parser.add_argument("table", help="file for the printed result")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings that name the LEF files")
    args = parser.parse_args()

    cells = reader.read_lefs(reader.settings_lefs(args.settings))
    design = reader.read_netlist(args.netlist)

    # Load pins of every net, output ports as loads without an instance
    loads_of = collections.defaultdict(list)
    unknown = set()
    for instance, (master, connections) in design.instances.items():
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, net in reader.pin_nets(cell, connections):
            if pin not in cell.pins:
                unknown.add("%s/%s" % (master, pin))
            elif net and cell.pins[pin] == "INPUT":
                loads_of[design.net(net)].append((instance, pin))
    for port, direction in design.ports.items():
        if direction == "output":
            loads_of[design.net(port)].append((None, port))
    if unknown:
        print("FAIL  cells or pins without a LEF view: %s" % " ".join(sorted(unknown)))
        return 1

    registers = [name for name, (master, _) in design.instances.items()
                 if BROADCAST.search(name) and cells[master].clock_pins and cells[master].outputs()]
    counts = {register: count_loads(design, cells, loads_of, register) for register in registers}

    groups = collections.OrderedDict()
    for register in sorted(counts):
        groups.setdefault(group_name(register), []).append(counts[register])
    worst = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:10]
    over = [register for register, count in counts.items() if count > LOAD_LIMIT]

    lines = ["Phase and estimate broadcast loads, through buffers and inverters (%s)" % args.netlist, ""]
    header = "%-52s %5s %10s" % ("register group", "bits", "most loads")
    lines += [header, "-" * len(header)]
    for name, values in groups.items():
        lines.append("%-52s %5d %10d" % (name, len(values), max(values)))
    lines += ["", "Worst ten", ""]
    header = "%-64s %5s" % ("register", "loads")
    lines += [header, "-" * len(header)]
    lines += ["%-64s %5d" % (register, count) for register, count in worst]
    lines += ["", "registers %d, over %d loads %d" % (len(counts), LOAD_LIMIT, len(over)), ""]

    failures = ["%s drives %d loads" % (register, counts[register]) for register in sorted(over)]
    if not counts:
        failures.append("no register matches the broadcast names")
    lines += ["FAIL  %s" % failure for failure in failures]
    lines.append("BROADCAST LOADS %s" % ("FAIL" if failures else "PASS"))

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
