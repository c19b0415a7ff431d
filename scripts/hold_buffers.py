#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py  Hold buffers of a netlist, by the paths they pad
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import netlist as reader

HOLD_BUFFER = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
CLOCK_PORTS = ("clk", "ring_clk")

CLASSES = [
    ("scan", "scan links"),
    ("port", "port inputs"),
    ("functional", "functional register to register"),
    ("sram", "SRAM input pins"),
    ("ring", "ring domain and between the clocks"),
    ("other", "anything else"),
]


class Unclassified(Exception):
    pass


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, design, cells, sram_master):
        self.design = design
        self.cells = cells
        self.sram_master = sram_master
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for port, direction in design.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            elif direction == "output":
                self.loads[port].append(("PORT", port))
        for instance, (master, connections) in design.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError("cell %s of %s has no LEF view" % (master, instance))
            nets = {}
            for pin, net in reader.pin_nets(cell, connections):
                if net is None:
                    continue
                net = design.net(net)
                nets[pin] = net
                direction = cell.pins.get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
            self.pins[instance] = nets
        self.domains = {}
        self.cones = {}
        self.fanouts = {}

    def master(self, instance):
        return self.design.instances[instance][0]

    def net_of(self, instance, pin):
        return self.pins[instance].get(pin)

    def source(self, instance):
        """First driver before the buffer that is neither a buffer nor an inverter."""
        net = self.net_of(instance, "A")
        for _ in range(256):
            if net is None or net not in self.driver:
                raise Unclassified("net %s has no driver" % net)
            driver, pin = self.driver[net]
            if driver == "PORT" or not REPEATER.match(self.master(driver)):
                return driver, pin, net
            net = self.net_of(driver, "A")
        raise Unclassified("no driver within 256 repeaters")

    def sinks(self, instance):
        """Pins and output ports behind the buffer, through buffers and inverters."""
        found = []
        pending = [self.net_of(instance, "Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load != "PORT" and REPEATER.match(self.master(load)):
                    pending.append(self.net_of(load, "Y"))
                else:
                    found.append((load, pin))
        if not found:
            raise Unclassified("it drives no pin or port")
        return found

    def endpoints(self, net):
        """Kinds of endpoint in the fan-out cone of a net."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.fanouts:
                continue
            through = []
            kinds = set()
            for load, pin in self.loads.get(current, []):
                kind = endpoint(self, load, pin)
                if kind == "logic":
                    through += self.outputs(load)
                else:
                    kinds.add(kind)
            if expanded:
                for output_net in through:
                    kinds |= self.fanouts.get(output_net, frozenset())
                self.fanouts[current] = frozenset(kinds)
                continue
            if current in visiting:
                raise Unclassified("net %s lies on a combinational loop" % current)
            visiting.add(current)
            stack.append((current, True))
            stack += [(output_net, False) for output_net in through if output_net not in self.fanouts]
        return self.fanouts[net]

    def outputs(self, instance):
        cell = self.cells[self.master(instance)]
        return [net for pin, net in self.pins[instance].items() if cell.pins.get(pin) == "OUTPUT"]

    def clock_domain(self, instance):
        """Clock port that reaches a register's clock pin through buffers and gates."""
        if instance in self.domains:
            return self.domains[instance]
        master = self.master(instance)
        pin = "clk" if master == self.sram_master else "CLK"
        net = self.net_of(instance, pin)
        domain = None
        for _ in range(64):
            if net is None or net not in self.driver:
                break
            driver, _ = self.driver[net]
            if driver == "PORT":
                domain = net if net in CLOCK_PORTS else None
                break
            driver_master = self.master(driver)
            if BUFFER.match(driver_master):
                net = self.net_of(driver, "A")
            elif CLOCK_GATE.match(driver_master):
                net = self.net_of(driver, "CLK")
            else:
                break
        if domain is None:
            raise Unclassified("register %s has no clock from %s" % (instance, " or ".join(CLOCK_PORTS)))
        self.domains[instance] = domain
        return domain

    def startpoints(self, net):
        """Kinds of startpoint in the fan-in cone of a net."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cones:
                continue
            if current not in self.driver:
                raise Unclassified("net %s in a fan-in cone has no driver" % current)
            driver, _ = self.driver[current]
            kind = self.launches(driver, current)
            inputs = [] if kind is not None else self.inputs(driver)
            if expanded:
                kinds = set([kind]) if kind is not None else set()
                for input_net in inputs:
                    kinds |= self.cones.get(input_net, frozenset())
                self.cones[current] = frozenset(kinds)
                continue
            if current in visiting:
                raise Unclassified("net %s lies on a combinational loop" % current)
            visiting.add(current)
            stack.append((current, True))
            stack += [(input_net, False) for input_net in inputs if input_net not in self.cones]
        return self.cones[net]

    def inputs(self, instance):
        cell = self.cells[self.master(instance)]
        return [net for pin, net in self.pins[instance].items() if cell.pins.get(pin) == "INPUT"]

    def launches(self, driver, net=None):
        """Startpoint kind of a driver, or None for combinational logic."""
        if driver == "PORT":
            return "clock port" if net in CLOCK_PORTS else "port"
        master = self.master(driver)
        if master == self.sram_master:
            return "sram"
        if FLOP.match(master) or LATCH.match(master):
            return "flop " + self.clock_domain(driver)
        if TIE.match(master):
            return "constant"
        return None


# ============================================================================
# Classes
# ============================================================================

def endpoint(graph, instance, pin):
    if instance == "PORT":
        return "output port"
    master = graph.master(instance)
    if master == graph.sram_master:
        return "sram"
    if FLOP.match(master):
        if pin == "SI":
            return "scan in"
        if pin == "D":
            return "data " + graph.clock_domain(instance)
        return "flop " + pin
    if LATCH.match(master):
        return "lockup" if pin == "D" else "latch " + pin
    if CLOCK_GATE.match(master):
        return "clock gate " + graph.clock_domain(instance)
    return "logic"


# A chain of buffers counts for the first class that it meets here. The SRAM
# and scan classes go by the pins right behind the chain, the others by the
# startpoints and endpoints of the cones around it.
def classify(graph, buffer):
    driver, pin, net = graph.source(buffer)
    direct = {endpoint(graph, instance, end_pin) for instance, end_pin in graph.sinks(buffer)}
    starts = graph.startpoints(net)
    ends = graph.endpoints(graph.net_of(buffer, "Y"))
    if not starts:
        raise Unclassified("the fan-in cone of %s holds no startpoint" % net)
    if not ends:
        raise Unclassified("its fan-out cone holds no endpoint")
    launch = graph.launches(driver, net)

    if "sram" in direct:
        return "sram", starts, ends
    if direct & {"scan in", "lockup"} and launch is not None and launch.startswith("flop"):
        return "scan", starts, ends
    if "port" in starts:
        return "port", starts, ends
    domains = {kind.split()[-1] for kind in starts | ends}
    if "ring_clk" in domains:
        return "ring", starts, ends
    if starts <= {"flop clk", "constant", "sram"} and ends <= {"data clk", "clock gate clk"}:
        return "functional", starts, ends
    return "other", starts, ends


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by the kind of path they pad.")
    parser.add_argument("netlist", help="flat gate netlist of a layout stage")
    parser.add_argument("table", help="file for the printed result")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings that name the LEF files")
    parser.add_argument("--list", help="file for one line per hold buffer")
    args = parser.parse_args()

    failures = []
    rows = collections.OrderedDict((key, [0, 0.0]) for key, _ in CLASSES)
    details = collections.Counter()
    listed = []
    total = 0
    try:
        cells = reader.read_lefs(reader.settings_lefs(args.settings))
        sram_master = re.search(r"^set\s+sram_master\s+(\S+)", open(args.settings).read(), re.M).group(1)
        design = reader.read_netlist(args.netlist)
        graph = Graph(design, cells, sram_master)
        buffers = sorted(name for name in design.instances if HOLD_BUFFER.match(name))
        total = len(buffers)
        for buffer in buffers:
            master = graph.master(buffer)
            if not BUFFER.match(master):
                failures.append("%s is a %s, not a buffer" % (buffer, master))
                continue
            try:
                key, starts, ends = classify(graph, buffer)
            except Unclassified as error:
                failures.append("cannot classify %s: %s" % (buffer, error))
                continue
            rows[key][0] += 1
            rows[key][1] += cells[master].area
            details[(key, " + ".join(sorted(starts)), " + ".join(sorted(ends)))] += 1
            listed.append("%s %s %s | %s" % (buffer, key, ",".join(sorted(starts)), ",".join(sorted(ends))))
    except (OSError, ValueError, KeyError, AttributeError, RuntimeError) as error:
        failures.append("check could not run: %r" % error)

    counted = sum(count for count, _ in rows.values())
    if not failures and total == 0:
        failures.append("no hold buffer (instance named hold<N>) in %s" % args.netlist)
    if not failures and counted != total:
        failures.append("%d buffers counted in the classes against %d hold buffers" % (counted, total))

    lines = ["Hold buffers of %s, by the path they pad" % args.netlist, ""]
    header = "%-38s %8s %10s" % ("class", "buffers", "area um2")
    lines += [header, "-" * len(header)]
    for key, label in CLASSES:
        lines.append("%-38s %8d %10.2f" % (label, rows[key][0], rows[key][1]))
    lines.append("-" * len(header))
    lines.append("%-38s %8d %10.2f" % ("total", counted, sum(area for _, area in rows.values())))
    lines.append("%-38s %8d" % ("hold buffers in the netlist", total))
    lines += ["", "Startpoints and endpoints of each class", ""]
    for (key, starts, ends), count in sorted(details.items(), key=lambda item: (item[0][0], -item[1])):
        lines.append("%-11s %6d  from %s  to %s" % (key, count, starts, ends))
    lines.append("")
    lines += ["FAIL  %s" % failure for failure in failures[:20]]
    if len(failures) > 20:
        lines.append("FAIL  and %d more" % (len(failures) - 20))
    lines.append("HOLD BUFFERS %s" % ("FAIL" if failures else "PASS (%d buffers in %d classes)" % (total, len(CLASSES))))

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listed) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
