#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Sign-off power of a layout, by group
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys

import hold_buffers as holds
import netlist as reader

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 0.01

PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+)$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|fanout|gain)\d+$")
RING_DELAY = re.compile(r"^ring_clk_delay\d+$")
VT_SUFFIX = re.compile(r"_(SL|L|R)$")
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER")
SAMPLE_PATH = ("u_input", "u_lane0", "u_lane1", "u_lane2", "u_lane3")

CLOCK_PARTS = [
    ("clk leaf", "clk tree, leaf buffers"),
    ("clk upper", "clk tree, buffers above the leaves"),
    ("ring_clk leaf", "ring_clk tree, leaf buffers"),
    ("ring_clk upper", "ring_clk tree, buffers above the leaves"),
    ("ring delay", "ring_clk delay buffers"),
    ("sram clock", "SRAM clock buffers"),
    ("gates", "clock gates"),
]

VT_ROWS = [("SL", "SLVT (_SL)"), ("L", "LVT (_L)"), ("R", "RVT (_R)"), ("SRAM", "SRAM")]

ROW = "%-48s %7s %9s %9s %8s %9s %7s"


class Failure(Exception):
    pass


class Power:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.added = 0.0

    def add(self, values):
        self.count += 1
        self.internal += values[0]
        self.switching += values[1]
        self.leakage += values[2]

    def merge(self, other):
        self.count += other.count
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage
        self.added += other.added

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.added


# ============================================================================
# Sign-off results
# ============================================================================

def read_instances(path):
    """Cell and power in watts of each instance, by name."""
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    text = open(path).read()
    if not text:
        raise Failure("%s is empty" % path)
    if not text.endswith("\n"):
        raise Failure("%s: the last line has no line end, so the file is cut short" % path)

    lines = text.split("\n")[:-1]
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure("%s: no column %s" % (path, ", ".join(missing)))
    index = [header.index(column) for column in COLUMNS]

    rows = collections.OrderedDict()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure("%s line %d: %d fields, expected %d: %r" % (path, number, len(fields), len(header), line[:80]))
        name, cell = fields[index[0]], fields[index[1]]
        try:
            values = [float(fields[position]) for position in index[2:]]
        except ValueError:
            raise Failure("%s line %d: a power that is not a number: %r" % (path, number, line[:80]))
        if not name or not cell or not all(math.isfinite(value) and value >= 0.0 for value in values):
            raise Failure("%s line %d: cannot read %r" % (path, number, line[:80]))
        if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
            raise Failure("%s line %d: total %g W is not the sum of its parts" % (path, number, values[3]))
        if name in rows:
            raise Failure("%s line %d: %s is listed twice" % (path, number, name))
        rows[name] = (cell, values[:3])
    if not rows:
        raise Failure("%s lists no instance" % path)
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    try:
        figures = json.load(open(path)).get("figures", {})
    except (ValueError, AttributeError) as error:
        raise Failure("%s cannot be read: %s" % (path, error))
    values = {}
    for figure in FIGURES:
        value = figures.get(figure)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Failure("%s has no figure %s" % (path, figure))
        values[figure] = float(value)
    return values


# ============================================================================
# Groups
# ============================================================================

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def is_sink(graph, instance):
    master = graph.master(instance)
    return (master == graph.sram_master or holds.FLOP.match(master) or holds.LATCH.match(master)
            or holds.CLOCK_GATE.match(master))


def clock_network(graph):
    """Part of every buffer, inverter and gate between a clock port and its sinks."""
    parts = {}
    pending = [(port, port) for port in holds.CLOCK_PORTS if port in graph.design.ports]
    seen = set()
    while pending:
        net, domain = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in graph.loads.get(net, []):
            if load == "PORT":
                continue
            master = graph.master(load)
            if holds.REPEATER.match(master):
                parts[load] = domain
                pending.append((graph.net_of(load, "Y"), domain))
            elif holds.CLOCK_GATE.match(master) and pin == "CLK":
                parts[load] = "gates"
                pending.append((graph.net_of(load, "GCLK"), domain))

    for instance, domain in parts.items():
        if domain == "gates":
            continue
        sinks = [load for load, _ in graph.loads.get(graph.net_of(instance, "Y"), []) if load != "PORT"]
        if RING_DELAY.match(instance):
            parts[instance] = "ring delay"
        elif sinks and all(graph.master(load) == graph.sram_master for load in sinks):
            parts[instance] = "sram clock"
        elif any(is_sink(graph, load) for load in sinks):
            parts[instance] = domain + " leaf"
        else:
            parts[instance] = domain + " upper"
    return parts


def fanout_units(graph, net, memo):
    """Units of the registers, gates, SRAMs and output ports in the fan-out cone of a net."""
    stack = [(net, False)]
    visiting = set()
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        through = []
        units = set()
        for load, _ in graph.loads.get(current, []):
            if load == "PORT":
                units.add("output ports")
            elif is_sink(graph, load):
                units.add(unit_of(load) or "top level")
            else:
                through += graph.outputs(load)
        if expanded:
            for output_net in through:
                units |= memo.get(output_net, frozenset())
            memo[current] = frozenset(units)
            continue
        if current in visiting:
            raise Failure("net %s lies on a combinational loop" % current)
        visiting.add(current)
        stack.append((current, True))
        stack += [(output_net, False) for output_net in through if output_net not in memo]
    return memo[net]


def feeds(graph, instance, memo):
    """The one unit that an instance feeds, or the kind of spread."""
    units = set()
    for net in graph.outputs(instance):
        units |= fanout_units(graph, net, memo)
    if not units:
        return "no endpoint"
    if len(units) > 1:
        return "several units"
    return units.pop()


def port_source(graph, buffer):
    """Input bus that a port-input hold buffer pads, or the buses behind its logic."""
    buses = set()
    pending = [graph.source(buffer)[2]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in graph.driver:
            continue
        seen.add(net)
        driver, _ = graph.driver[net]
        if driver == "PORT":
            buses.add(re.sub(r"\[\d+\]$", "", net))
        elif graph.launches(driver, net) is None:
            pending += graph.inputs(driver)
    direct = graph.source(buffer)[0] == "PORT"
    return ", ".join(sorted(buses)) + ("" if direct else " through logic")


def group_instances(graph, cells, rows):
    """Group of each instance of the power table, and the finer splits."""
    clock_parts = clock_network(graph)
    memo = {}
    groups = {}
    splits = {"clock": {}, "hold port": {}, "repair": {}}
    counts = collections.Counter()
    failures = []

    for name, (cell_name, values) in rows.items():
        if name not in graph.design.instances:
            cell = cells.get(cell_name)
            # Physical-only cells leave the written netlist, and fill draws no power.
            if cell is not None and cell.lef_class == "CORE SPACER" and not any(values):
                groups[name] = "physical"
                counts["fill"] += 1
            else:
                failures.append("%s (%s) is not in the netlist" % (name, cell_name))
            continue
        master = graph.master(name)
        if master != cell_name:
            failures.append("%s is a %s in the power table and a %s in the netlist" % (name, cell_name, master))
            continue

        if master == graph.sram_master:
            groups[name] = "sram"
        elif cells[master].lef_class in PHYSICAL_ONLY:
            groups[name] = "physical"
        elif holds.HOLD_BUFFER.match(name):
            try:
                key = holds.classify(graph, name)[0]
                if key == "port":
                    splits["hold port"][name] = port_source(graph, name)
            except holds.Unclassified as error:
                failures.append("cannot classify hold buffer %s: %s" % (name, error))
                continue
            groups[name] = "hold " + key
        elif name in clock_parts or holds.CLOCK_GATE.match(master):
            groups[name] = "clock"
            splits["clock"][name] = clock_parts.get(name, "gates")
        elif holds.FLOP.match(master) or holds.LATCH.match(master):
            groups[name] = "registers"
        elif PORT_BUFFER.match(name) and holds.REPEATER.match(master):
            groups[name] = "port buffers"
        elif REPAIR_BUFFER.match(name) and holds.REPEATER.match(master):
            groups[name] = "repair"
            splits["repair"][name] = feeds(graph, name, memo)
        elif holds.TIE.match(master):
            groups[name] = "ties"
        elif unit_of(name):
            groups[name] = "logic " + unit_of(name)
        else:
            groups[name] = "logic " + feeds(graph, name, memo)
            counts["unnamed"] += 1
    return groups, splits, counts, failures


# ============================================================================
# Tables
# ============================================================================

def line(label, power, reference_mw):
    share = 100.0 * power.total * 1e3 / reference_mw if reference_mw else 0.0
    return "%-48s %7d %9.3f %9.3f %8.3f %9.3f %6.1f%%" % (
        label, power.count, power.internal * 1e3, power.switching * 1e3, power.leakage * 1e3, power.total * 1e3, share)


def header(title):
    text = ROW % (title, "cells", "internal", "switching", "leakage", "total", "share")
    return [text, "-" * len(text)]


def side_of(key):
    if key in SAMPLE_PATH:
        return "in the sample path"
    return "outside the sample path" if key.startswith("u_") else key


def report(figures, rows, groups, splits, counts, sram_master):
    lines = []
    failures = []
    power_mw = figures["power_mw"]

    power = collections.defaultdict(Power)
    for name, key in groups.items():
        power[key].add(rows[name][1])

    # The configuration's own SRAM power is in the figures but not in the table.
    sram_w = power["sram"].total
    extra_w = figures["macro_power_mw"] * 1e-3 - sram_w
    if extra_w < -TOLERANCE_MW * 1e-3:
        failures.append("the SRAMs draw %.3f mW in the power table, more than macro_power_mw %.3f mW"
                        % (sram_w * 1e3, figures["macro_power_mw"]))
    power["sram"].added = max(extra_w, 0.0)

    # Groups
    logic = sorted(key for key in power if key.startswith("logic "))
    units = [key for key in logic if key[6:].startswith("u_")]
    ordered = [("sram", "SRAMs"), ("clock", "clock network"), ("registers", "registers and lockup latches")]
    ordered += [("hold " + key, "hold buffers, " + label) for key, label in holds.CLASSES]
    ordered += [("port buffers", "port buffers"), ("repair", "repair buffers and inverters"), ("ties", "tie cells")]
    ordered += [(key, "logic, " + key[6:]) for key in units + [key for key in logic if key not in units]]
    ordered += [("physical", "taps and fill")]

    lines += ["Power in mW on the workload, with its share of power_mw", ""] + header("group")
    total = Power()
    for key, label in ordered:
        lines.append(line(label, power[key], power_mw))
        total.merge(power[key])
    lines.append("-" * len(lines[-1]))
    lines.append(line("sum of the groups", total, power_mw))
    lines.append("%-48s %7s %9.3f %9.3f %8.3f %9.3f" % (
        "sign-off figures", "", figures["internal_power_mw"], figures["switching_power_mw"],
        figures["leakage_power_mw"], power_mw))
    lines.append("")
    sram_count = max(power["sram"].count, 1)
    lines += [
        "The SRAM total holds %.3f mW from the Liberty view and %.3f mW (%.3f mW each) that the sign-off"
        % (sram_w * 1e3, power["sram"].added * 1e3, power["sram"].added * 1e3 / sram_count),
        "configuration adds. Switching power is booked to the driving cell, so the clock network holds the",
        "load of the register clock pins, while their internal clock pin power stays with the registers.",
        "Logic with no unit in its own name (%d cells) counts for the unit of the registers, gates, SRAMs"
        % counts["unnamed"],
        "and ports that it feeds. Fill is not in the netlist and draws nothing (%d cells)." % counts["fill"],
        ""]

    # Clock network
    parts = collections.defaultdict(Power)
    for name, part in splits["clock"].items():
        parts[part].add(rows[name][1])
    lines += header("clock network")
    lines += [line(label, parts[key], power_mw) for key, label in CLOCK_PARTS]
    lines.append("")

    # Port-input hold buffers
    sources = collections.defaultdict(Power)
    for name, source in splits["hold port"].items():
        sources[source].add(rows[name][1])
    lines += header("port-input hold buffers, by input")
    lines += [line(source, sources[source], power_mw) for source in sorted(sources)]
    lines.append("")

    # Sample path and the rest
    sides = collections.defaultdict(Power)
    for key in logic:
        sides["logic " + side_of(key[6:])].merge(power[key])
    for name, unit in splits["repair"].items():
        sides["repair " + side_of(unit)].add(rows[name][1])
    lines += header("logic and repair buffers, by the unit fed")
    for kind, label in (("logic", "logic"), ("repair", "repair buffers")):
        for key in sorted(key for key in sides if key.startswith(kind + " ")):
            lines.append(line("%s, %s" % (label, key[len(kind) + 1:]), sides[key], power_mw))
    lines.append("")

    # Leakage by threshold voltage
    vts = collections.defaultdict(Power)
    cells_counted = collections.Counter()
    for name, (cell_name, values) in rows.items():
        if cell_name == sram_master:
            key = "SRAM"
        else:
            match = VT_SUFFIX.search(cell_name)
            if not match:
                failures.append("cell %s of %s has no threshold voltage suffix" % (cell_name, name))
                continue
            key = match.group(1)
        vts[key].add(values)
        if groups.get(name) != "physical":
            cells_counted[key] += 1
    leakage_mw = figures["leakage_power_mw"]
    text = "%-48s %7s %9s %7s %9s" % ("threshold voltage", "cells", "leakage", "share", "total")
    lines += ["Leakage in mW by threshold voltage, with its share of leakage_power_mw; taps and fill",
              "are not counted among the cells", "", text, "-" * len(text)]
    for key, label in VT_ROWS:
        share = 100.0 * vts[key].leakage * 1e3 / leakage_mw if leakage_mw else 0.0
        lines.append("%-48s %7d %9.4f %6.1f%% %9.3f" % (label, cells_counted[key], vts[key].leakage * 1e3, share,
                                                         vts[key].total * 1e3))
    vt_leakage_mw = sum(group.leakage for group in vts.values()) * 1e3
    lines.append("-" * len(text))
    lines.append("%-48s %7d %9.4f" % ("sum", sum(cells_counted.values()), vt_leakage_mw))
    lines.append("")

    # Sign-off's own split
    lines += ["Sign-off's own split beside the groups", ""]
    for figure, label, key in (("clock_power_mw", "clock network", "clock"),
                               ("sequential_power_mw", "registers", "registers"),
                               ("combinational_power_mw", "", None),
                               ("macro_power_mw", "SRAMs", "sram")):
        mine = "%-14s %9.3f" % (label, power[key].total * 1e3) if key else ""
        lines.append(("%-26s %9.3f   %s" % (figure, figures[figure], mine)).rstrip())
    lines.append("")

    # Sums
    for label, mine, theirs in (("power", total.total * 1e3, power_mw),
                                ("internal power", total.internal * 1e3, figures["internal_power_mw"]),
                                ("switching power", total.switching * 1e3, figures["switching_power_mw"]),
                                ("leakage power", total.leakage * 1e3, figures["leakage_power_mw"]),
                                ("leakage by threshold voltage", vt_leakage_mw, figures["leakage_power_mw"])):
        if abs(mine - theirs) > TOLERANCE_MW:
            failures.append("the groups give %.3f mW of %s against sign-off's %.3f mW" % (mine, label, theirs))
    if total.count != len(rows):
        failures.append("%d instances in the groups against %d in the power table" % (total.count, len(rows)))
    summary = "%d instances in %d groups give %.3f mW, power_mw %.3f mW" % (
        total.count, sum(1 for key, _ in ordered if power[key].count), total.total * 1e3, power_mw)
    return lines, failures, summary


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of a layout by group.")
    parser.add_argument("power_dir", help="output folder of a sign-off run that held the power check")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("table", help="file for the printed result")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings that name the LEF files")
    args = parser.parse_args()

    lines = ["Power of %s by group, from the sign-off run in %s" % (args.netlist, args.power_dir), ""]
    failures = []
    summary = ""
    try:
        figures = read_figures(os.path.join(args.power_dir, "report.json"))
        rows = read_instances(os.path.join(args.power_dir, "power", "instances.tsv"))
        cells = reader.read_lefs(reader.settings_lefs(args.settings))
        sram_master = re.search(r"^set\s+sram_master\s+(\S+)", open(args.settings).read(), re.M).group(1)
        design = reader.read_netlist(args.netlist)
        graph = holds.Graph(design, cells, sram_master)
        groups, splits, counts, failures = group_instances(graph, cells, rows)
        if not failures:
            body, failures, summary = report(figures, rows, groups, splits, counts, sram_master)
            lines += body
    except Failure as error:
        failures.append(str(error))
    except (OSError, ValueError, KeyError, AttributeError, RuntimeError, holds.Unclassified) as error:
        failures.append("check could not run: %r" % error)

    lines += ["FAIL  %s" % failure for failure in failures[:20]]
    if len(failures) > 20:
        lines.append("FAIL  and %d more" % (len(failures) - 20))
    lines.append("POWER BREAKDOWN %s" % ("FAIL" if failures else "PASS (%s)" % summary))

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
