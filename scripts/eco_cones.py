#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Functional ECO patch from a resynthesized netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import pin_nets, read_lefs, read_netlist, settings_lefs  # noqa: E402

VECTOR_BITS = 2048
SEED = 11
BALANCE = 0.02
SOURCE_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")
TIE_CELLS = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}


# ============================================================================
# Cell functions
# ============================================================================

def read_functions(paths):
    """Output pin functions of every cell, as Python expressions on its inputs."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "0", text)
    return text


def compile_function(function, inputs):
    expression = python_expression(function)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES"})
    unknown = [name for name in names if name not in inputs]
    if unknown:
        raise ValueError("function %r names pins %s that the cell lacks" % (function, unknown))
    code = compile("lambda ONES, %s: (%s) & ONES" % (", ".join(names) or "_unused", expression), "<cell>", "eval")
    return names, eval(code)


# ============================================================================
# Designs
# ============================================================================

class Design:
    """Flat netlist with drivers, loads and a combinational evaluation order."""

    def __init__(self, path, cells):
        self.netlist = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for inst, (master, connections) in self.netlist.instances.items():
            if master not in cells:
                raise ValueError("%s: cell %s of %s has no LEF" % (path, master, inst))
            pairs = []
            for pin, net in pin_nets(cells[master], connections):
                if net is None:
                    continue
                net = self.netlist.net(net)
                pairs.append((pin, net))
                if cells[master].pins.get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            self.pins[inst] = dict(pairs)
        for port, direction in self.netlist.ports.items():
            net = self.netlist.net(port)
            if direction == "input":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def master(self, inst):
        return self.netlist.instances[inst][0]

    def is_source(self, inst):
        return inst == "" or self.master(inst).startswith(SOURCE_PREFIXES)


def register_key(inst):
    return re.sub(r"\$.*$", "", inst)


def bus_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


class Stimulus:
    """One random value a source, shared by both designs, with word patterns."""

    def __init__(self, bits, seed):
        self.bits = bits
        self.ones = (1 << bits) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.words = {}

    def word(self, bus):
        if bus not in self.words:
            choice = [self.random.random() for _ in range(self.bits)]
            kinds = [0 if draw < 0.55 else 1 + int((draw - 0.55) / 0.1125) for draw in choice]
            self.words[bus] = kinds
        return self.words[bus]

    def value(self, name, width_of):
        if name in self.values:
            return self.values[name]
        bus, index = bus_of(name)
        top = width_of.get(bus, 0)
        kinds = self.word(bus)
        noise = self.random.getrandbits(self.bits)
        value = 0
        for bit, kind in enumerate(kinds):
            if kind == 0:
                set_bit = (noise >> bit) & 1
            elif kind == 1:
                set_bit = 0
            elif kind == 2:
                set_bit = 1
            elif kind == 3:
                set_bit = 0 if index == top else 1
            else:
                set_bit = 1 if index == top else 0
            value |= set_bit << bit
        self.values[name] = value
        return value


def simulate(design, functions, stimulus):
    """Value of every net, from random register, latch, macro and port values."""
    widths = {}
    for inst in design.netlist.instances:
        if design.is_source(inst):
            bus, index = bus_of(register_key(inst))
            widths[bus] = max(widths.get(bus, 0), index)
    for port in design.netlist.ports:
        bus, index = bus_of("port:" + port)
        widths[bus] = max(widths.get(bus, 0), index)

    values = {}
    for net, (inst, pin) in design.driver.items():
        if inst == "":
            values[net] = stimulus.value("port:" + pin, widths)
        elif design.is_source(inst) and pin in ("Q", "QN"):
            state = stimulus.value(register_key(inst), widths)
            values[net] = state ^ stimulus.ones if pin == "QN" else state
        elif design.is_source(inst):
            values[net] = stimulus.value(register_key(inst) + "/" + pin, widths)
        elif design.master(inst) in TIE_CELLS:
            values[net] = stimulus.ones if TIE_CELLS[design.master(inst)] else 0

    compiled = {}
    pending = collections.deque()
    waiting = {}
    for inst in design.netlist.instances:
        if design.is_source(inst) or design.master(inst) in TIE_CELLS:
            continue
        master = design.master(inst)
        if master not in functions:
            continue
        inputs = [net for pin, net in design.pins[inst].items() if design.cells[master].pins.get(pin) != "OUTPUT"]
        waiting[inst] = sum(1 for net in inputs if net not in values)
        if waiting[inst] == 0:
            pending.append(inst)
    readers = collections.defaultdict(list)
    for inst in waiting:
        master = design.master(inst)
        for pin, net in design.pins[inst].items():
            if design.cells[master].pins.get(pin) != "OUTPUT" and net not in values:
                readers[net].append(inst)

    while pending:
        inst = pending.popleft()
        master = design.master(inst)
        for pin, function in functions[master].items():
            net = design.pins[inst].get(pin)
            if net is None:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, design.cells[master].pins)
            names, evaluate = compiled[key]
            arguments = [values.get(design.pins[inst].get(name), 0) for name in names]
            values[net] = evaluate(stimulus.ones, *arguments) if names else evaluate(stimulus.ones, 0)
            for reader in readers.pop(net, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    pending.append(reader)
    return values


def clock_nets(design):
    """Nets of the clock network: from the clock ports and gates through repeaters."""
    found = set()
    front = [net for net, (inst, pin) in design.driver.items()
             if (inst == "" and pin in ("clk", "ring_clk")) or (inst and design.master(inst).startswith("ICG"))]
    while front:
        net = front.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design.loads[net]:
            if inst and re.match(r"^(BUF|INV|CKINV|HB)", design.master(inst)):
                for out_pin, out_net in design.pins[inst].items():
                    if design.cells[design.master(inst)].pins.get(out_pin) == "OUTPUT":
                        front.append(out_net)
    return found


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the ECO patch that brings new and changed registers' cones into a layout netlist.")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the layout to change")
    parser.add_argument("--registers", required=True, help="file of new and changed registers, one a line")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_lefs(settings_lefs(args.settings))
    functions = read_functions(args.liberty)
    new = Design(args.new, cells)
    start = Design(args.start, cells)

    wanted = []
    for line in open(args.registers):
        line = line.split("#")[0].split()
        if line:
            wanted.append((line[0], line[1]))
    kinds = {name: kind for name, kind in wanted}
    if any(kind not in ("new", "changed") for kind in kinds.values()):
        raise SystemExit("%s: each register is 'new' or 'changed'" % args.registers)

    new_registers = {register_key(inst): inst for inst in new.netlist.instances if new.is_source(inst)}
    start_registers = {register_key(inst): inst for inst in start.netlist.instances if start.is_source(inst)}
    for name, kind in wanted:
        if name not in new_registers:
            raise SystemExit("register %s is not in %s" % (name, args.new))
        if (kind == "new") == (name in start_registers):
            raise SystemExit("register %s is listed as %s but %s in %s" % (
                name, kind, "present" if name in start_registers else "absent", args.start))
    missing = sorted(set(new_registers) - set(start_registers) - set(kinds))
    if missing:
        raise SystemExit("registers of the new netlist missing from the layout and not listed: %s" % ", ".join(missing[:10]))

    # Signatures of both designs from the same sources
    stimulus = Stimulus(VECTOR_BITS, SEED)
    new_values = simulate(new, functions, stimulus)
    start_values = simulate(start, functions, stimulus)
    skip = clock_nets(start)
    low = int(BALANCE * VECTOR_BITS)
    by_value = {}
    for net, value in start_values.items():
        if net in skip or net not in start.driver or start.driver[net][0] == "":
            continue
        inst, _ = start.driver[net]
        if low <= bin(value).count("1") <= VECTOR_BITS - low:
            repeater = bool(re.match(r"^(BUF|HB)", start.master(inst)))
            rank = (repeater, len(start.loads[net]), net)
            if value not in by_value or rank < by_value[value]:
                by_value[value] = rank

    # Cones, cut where a net of the layout answers the same
    created = {}
    new_nets = {}
    reused = {}
    boundary = {}
    order = []

    def net_for(net):
        """Layout net for a net of the new netlist, copying its driver if needed."""
        if net in new_nets:
            return new_nets[net]
        inst, pin = new.driver.get(net, (None, None))
        if inst is None:
            raise SystemExit("net %s of the new netlist has no driver" % net)
        if inst == "":
            new_nets[net] = start.netlist.net(pin)
            boundary[net] = "port " + pin
            return new_nets[net]
        if new.is_source(inst):
            key = register_key(inst)
            if kinds.get(key) == "new":
                new_nets[net] = "eco_net_%s" % re.sub(r"\W", "_", key)
                return new_nets[net]
            layout_inst = start_registers.get(key)
            if layout_inst is None or pin not in start.pins[layout_inst]:
                raise SystemExit("source %s/%s has no twin in the layout" % (inst, pin))
            new_nets[net] = start.pins[layout_inst][pin]
            boundary[net] = "register %s/%s" % (key, pin)
            return new_nets[net]
        value = new_values.get(net)
        if value is not None and value in by_value:
            new_nets[net] = by_value[value][2]
            reused[net] = new_nets[net]
            return new_nets[net]
        name = "eco_cell_%d" % (len(created) + 1)
        created[inst] = name
        new_nets[net] = "eco_net_%d" % (len(created))
        master = new.master(inst)
        connections = []
        for in_pin, in_net in new.pins[inst].items():
            if cells[master].pins.get(in_pin) == "OUTPUT":
                connections.append((in_pin, new_nets[in_net] if in_net == net else None, in_net))
        for in_pin, in_net in new.pins[inst].items():
            if cells[master].pins.get(in_pin) != "OUTPUT":
                connections.append((in_pin, net_for(in_net), in_net))
        order.append((name, master, inst, connections))
        return new_nets[net]

    flops = []
    rewired = []
    for name, kind in wanted:
        inst = new_registers[name]
        master = new.master(inst)
        data = {}
        for pin, net in new.pins[inst].items():
            if cells[master].pins.get(pin) == "OUTPUT" or pin in cells[master].clock_pins:
                continue
            data[pin] = net_for(net)
        if kind == "new":
            clock_net = new.pins[inst].get("CLK")
            clock_driver = new.driver.get(clock_net, ("", ""))
            gate = clock_driver[0] if clock_driver[0] else "port " + clock_driver[1]
            output = {pin: "eco_net_%s" % re.sub(r"\W", "_", name)
                      for pin, net in new.pins[inst].items() if cells[master].pins.get(pin) == "OUTPUT"}
            flops.append((inst, master, gate, data, output))
        else:
            layout_inst = start_registers[name]
            for pin, net in data.items():
                rewired.append((layout_inst, pin, start.pins[layout_inst].get(pin), net))

    # Layout cells left without loads by the rewiring
    loads = {net: len(pins) for net, pins in start.loads.items()}
    for _, _, old_net, _ in rewired:
        if old_net is not None:
            loads[old_net] -= 1
    removed = []
    front = [old_net for _, _, old_net, _ in rewired if old_net is not None]
    while front:
        net = front.pop()
        if loads.get(net, 0) > 0 or net not in start.driver:
            continue
        inst, _ = start.driver[net]
        if inst == "" or start.is_source(inst) or inst in removed:
            continue
        master = start.master(inst)
        outputs = [out for pin, out in start.pins[inst].items() if cells[master].pins.get(pin) == "OUTPUT"]
        if any(loads.get(out, 0) > 0 for out in outputs):
            continue
        removed.append(inst)
        for pin, in_net in start.pins[inst].items():
            if cells[master].pins.get(pin) != "OUTPUT":
                loads[in_net] -= 1
                front.append(in_net)

    # 1.0 flops on the same clock gate, or on the same clock port ungated
    gate_sibling = {}
    for inst, master, gate, data, output in flops:
        clock_net = new.pins[inst]["CLK"]
        siblings = [register_key(load) for load, pin in new.loads[clock_net]
                    if load and pin == "CLK" and register_key(load) in start_registers
                    and kinds.get(register_key(load)) != "new"]
        if not siblings:
            raise SystemExit("the clock of %s (%s) reaches no 1.0 register" % (inst, gate))
        gate_sibling[inst] = sorted(siblings)

    # Tcl patch
    def tcl(text):
        return "{" + text + "}"

    lines = ["# Generated by scripts/eco_cones.py from %s and %s" % (args.new, args.start), ""]
    lines.append("set eco_cells {")
    for name, master, source, connections in order:
        pins = " ".join("{%s %s}" % (pin, tcl(net)) for pin, net, _ in connections if net is not None)
        lines.append("    {%s %s {%s}}" % (name, master, pins))
    lines.append("}")
    lines.append("set eco_flops {")
    for inst, master, gate, data, output in flops:
        pins = " ".join("{%s %s}" % (pin, tcl(net)) for pin, net in list(data.items()) + list(output.items()))
        siblings = " ".join(tcl(start_registers[name]) for name in gate_sibling[inst])
        lines.append("    {%s %s {%s} {%s} {%s}}" % (tcl(inst), master, gate, pins, siblings))
    lines.append("}")
    lines.append("set eco_rewired {")
    for inst, pin, old_net, net in rewired:
        lines.append("    {%s %s %s}" % (tcl(inst), pin, tcl(net)))
    lines.append("}")
    lines.append("set eco_removed {")
    for inst in removed:
        lines.append("    %s" % tcl(inst))
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    report = ["ECO cones of %s against %s" % (args.new, args.start), ""]
    report.append("%-40s %s" % ("register", "change"))
    for name, kind in wanted:
        report.append("%-40s %s" % (name, kind))
    report.append("")
    report.append("cells copied       %6d" % len(order))
    report.append("nets taken over    %6d" % len(set(reused.values())))
    report.append("cone inputs        %6d" % len(boundary))
    report.append("new flops          %6d" % len(flops))
    report.append("data pins rewired  %6d" % len(rewired))
    report.append("cells removed      %6d" % len(removed))
    report.append("")
    report.append("copied cells by master")
    for master, count in collections.Counter(master for _, master, _, _ in order).most_common():
        report.append("  %-32s %4d" % (master, count))
    report.append("")
    report.append("nets taken over from the layout")
    for net in sorted(reused):
        report.append("  %-40s -> %s" % (net, reused[net]))
    report.append("")
    report.append("removed cells")
    for inst in removed:
        report.append("  %s (%s)" % (inst, start.master(inst)))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:12]))


if __name__ == "__main__":
    main()
