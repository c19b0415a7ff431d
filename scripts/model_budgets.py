#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_budgets.py  Liberty models against the port table and budgets
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys
import tomllib

import liberty

INSERTION_LIMIT = 350.0
SPEC_SECTION = "2 Ports"
SPEC_COLUMNS = ["Port", "Width", "Dir", "Edge", "Budget", "Clock"]
INPUT_ARCS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}
CLOCK_ARCS = {"min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width"}
LISTED_FAILURES = 20
REFERENCE_CLOCK = "clk"
# Outputs that drive the next slice's inputs directly: the edge pins by
# abutment, and the ring from one slice to the next.
ABUTTED = [("east_out_data", "west_in_data"), ("west_out_data", "east_in_data"), ("ring_out", "ring_in")]


# ============================================================================
# Specification
# ============================================================================

class Port:
    def __init__(self, name, width, direction, budget, clocks, held):
        self.name = name
        self.width = width
        self.direction = direction
        self.budget = budget
        self.clocks = clocks
        self.held = held

    def bits(self):
        return [self.name] if self.width == 1 else ["%s[%d]" % (self.name, bit) for bit in range(self.width)]


def table_after(lines, heading):
    """Rows of the first simple table below a section heading, split at the rulers."""
    start = next((index for index, line in enumerate(lines) if line.strip() == heading), None)
    if start is None:
        raise ValueError("no section '%s'" % heading)
    rulers = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index].rstrip())]
    if len(rulers) < 3:
        raise ValueError("section '%s' holds no table" % heading)
    ruler = lines[rulers[0]].rstrip()
    spans = [match.span() for match in re.finditer(r"=+", ruler)]
    spans[-1] = (spans[-1][0], None)

    def cells(line):
        return [line[begin:end].strip() if end else line[begin:].strip() for begin, end in spans]

    header = cells(lines[rulers[0] + 1])
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if row[0]:
            rows.append(row)
        else:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
    return header, rows


def read_spec(path):
    header, rows = table_after(open(path).read().splitlines(), SPEC_SECTION)
    if header != SPEC_COLUMNS:
        raise ValueError("%s: port table columns %s, not %s" % (path, header, SPEC_COLUMNS))
    ports = []
    for name, width, direction, edge, budget, clock in rows:
        names = re.findall(r"``(\w+)``", name)
        if len(names) != 1 or direction not in ("in", "out"):
            raise ValueError("%s: cannot read the port row %r" % (path, [name, width, direction, budget, clock]))
        if budget == "clock":
            value = None
        else:
            match = re.fullmatch(r"([0-9.]+) (ps|ns)", budget)
            if not match:
                raise ValueError("%s: cannot read the budget %r of %s" % (path, budget, names[0]))
            value = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
        held = clock.startswith("held")
        clocks = [] if held else re.findall(r"``(\w+)``", clock)
        ports.append(Port(names[0], int(width), "input" if direction == "in" else "output", value, clocks, held))
    return ports


def read_limits(path, mode):
    """Period and uncertainties of each clock in a mode, and the port driver and load."""
    limits = tomllib.load(open(path, "rb"))
    clocks = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", []):
            hold, setup = entry["uncertainty_ns"]
            for name in entry["name"]:
                clocks[name] = {"period": entry["period_ns"] * 1000.0, "setup": setup * 1000.0, "hold": hold * 1000.0}
    driver = load = None
    for entry in limits.get("timing", {}).get("port", []):
        if mode in entry.get("modes", []) and "driver" in entry:
            driver, load = entry["driver"], entry["load_ff"]
    return clocks, driver, load


def read_derate(path):
    """Late cell derate of the whole design, as the constraints set it."""
    for line in open(path):
        match = re.fullmatch(r"set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*", line.strip())
        if match:
            return float(match.group(1)) - 1.0
    raise ValueError("%s sets no late cell derate for the whole design" % path)


def read_clocks(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows[row["clock"]] = {key: float(row[key]) for key in ("early_ps", "mean_ps", "late_ps")}
        rows[row["clock"]]["registers"] = int(row["registers"])
    return rows


# ============================================================================
# Port driver
# ============================================================================

class Driver:
    """Transition and load delay of the budgets' driver into a pin, from an
    ideal edge. As with set_driving_cell, only the delay above the driver's
    own at no load counts, because the rest lies inside the budget."""

    def __init__(self, path, name):
        library = liberty.read(path)
        problem = liberty.check_units(library, path)
        if problem:
            raise ValueError(problem)
        cell = library.child("cell", name)
        if cell is None:
            raise ValueError("%s holds no cell %s" % (path, name))
        outputs = [pin for pin in liberty.cell_pins(cell).values() if pin.get("direction") == "output"]
        arcs = outputs[0].children("timing") if len(outputs) == 1 else []
        if len(arcs) != 1:
            raise ValueError("%s: %s needs one output with one arc" % (path, name))
        self.arc = arcs[0]
        self.templates = liberty.templates(library)

    def at(self, edge, load):
        def value(kind, capacitance):
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
            return liberty.lookup(self.arc.children(kind)[0], self.templates, point)

        delay = value("cell_" + edge, load) - value("cell_" + edge, 0.0)
        return delay, value(edge + "_transition", load)


# ============================================================================
# Model
# ============================================================================

def arcs_of(pin):
    found = collections.defaultdict(list)
    for arc in pin.children("timing"):
        found[arc.get("timing_type", "combinational")].append(arc)
    return found


def constraint(arc, templates, clock_transition, data, driver_sign):
    """Worse of the rise and fall constraint at the driver's transition, with
    the driver's delay added for setup (sign 1) or taken off for hold (-1)."""
    worst = None
    for edge in ("rise", "fall"):
        delay, transition = data[edge]
        for table in arc.children(edge + "_constraint"):
            point = {"related_pin_transition": clock_transition, "constrained_pin_transition": transition}
            value = liberty.lookup(table, templates, point) + driver_sign * delay
            worst = value if worst is None else max(worst, value)
    return worst


def clock_to_output(arcs, templates, clock_transition, load):
    delays = []
    for arc in arcs:
        for edge in ("rise", "fall"):
            for table in arc.children("cell_" + edge):
                point = {"input_net_transition": clock_transition, "total_output_net_capacitance": load}
                delays.append(liberty.lookup(table, templates, point))
    return (min(delays), max(delays)) if delays else None


def clock_tree(arcs, templates, clock_transition):
    values = []
    for arc in arcs:
        for edge in ("rise", "fall"):
            for table in arc.children("cell_" + edge):
                values.append(liberty.lookup(table, templates, {"input_net_transition": clock_transition}))
    return values


def judge_corner(corner, model_path, clocks_path, driver, ports, periods, load, ocv, slow, report, margins):
    failures = []

    def fail(message):
        failures.append("%s: %s" % (corner, message))

    try:
        library = liberty.read(model_path)
    except (OSError, liberty.LibertyError) as error:
        fail("cannot read the model (%s)" % error)
        return failures
    problem = liberty.check_units(library, model_path)
    if problem:
        fail(problem)
        return failures
    cells = library.children("cell")
    if len(cells) != 1:
        fail("%s holds %d cells, not one" % (model_path, len(cells)))
        return failures
    templates = liberty.templates(library)
    pins = liberty.cell_pins(cells[0])

    try:
        latency = read_clocks(clocks_path)
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read the clock arrivals %s (%s)" % (clocks_path, error))
        return failures

    # Ports by name, width and direction
    listed = set()
    for port in ports:
        for bit in port.bits():
            listed.add(bit)
            if bit not in pins:
                fail("%s is missing from the model" % bit)
            elif pins[bit].get("direction") != port.direction:
                fail("%s is %s in the model, %s in the specification" % (bit, pins[bit].get("direction"), port.direction))
    for name in sorted(set(pins) - listed):
        fail("%s is in the model but not in the specification" % name)

    # Clocks: tree, period and the mean arrival that the budgets count from
    clock_ports = [port for port in ports if port.budget is None]
    report.append("%s, %s" % (corner, model_path))
    report.append("  %-9s %9s %9s %9s %9s %12s %12s %11s" % (
        "clock", "early ps", "mean ps", "late ps", "registers", "tree min ps", "tree max ps", "min period"))
    for port in clock_ports:
        name = port.name
        pin = pins.get(name)
        if pin is None:
            continue
        if pin.get("clock") != "true":
            fail("%s is not a clock pin in the model" % name)
        arcs = arcs_of(pin)
        for kind in sorted(set(arcs) - CLOCK_ARCS):
            fail("%s carries a %s arc" % (name, kind))
        if name not in latency:
            fail("%s has no mean arrival in %s" % (name, clocks_path))
            continue
        if name not in periods:
            fail("%s has no period in the limits" % name)
            continue
        arrival = latency[name]
        low = clock_tree(arcs["min_clock_tree_path"], templates, 0.0)
        high = clock_tree(arcs["max_clock_tree_path"], templates, 0.0)
        period_arcs = [liberty.lookup(table, templates, {}) for arc in arcs["minimum_period"]
                       for table in arc.children("rise_constraint")]
        if not low or not high:
            fail("%s carries no clock tree delay" % name)
            continue
        earliest, latest = min(low), max(high)
        report.append("  %-9s %9.1f %9.1f %9.1f %9d %12.1f %12.1f %11s" % (
            name, arrival["early_ps"], arrival["mean_ps"], arrival["late_ps"], arrival["registers"], earliest, latest,
            "%.1f" % max(period_arcs) if period_arcs else "-"))
        if not earliest <= arrival["mean_ps"] <= latest:
            fail("%s mean arrival %.1f ps lies outside the model's clock tree, %.1f to %.1f ps" % (
                name, arrival["mean_ps"], earliest, latest))
        if period_arcs and max(period_arcs) > periods[name]["period"]:
            fail("%s needs a period of %.1f ps, more than its %.1f ps" % (name, max(period_arcs), periods[name]["period"]))
        if corner == slow:
            insertion = latest * (1.0 + ocv)
            if insertion > INSERTION_LIMIT:
                fail("%s latest insertion %.1f ps (%.1f ps with the late derate) is over %.0f ps" % (
                    name, latest, insertion, INSERTION_LIMIT))
            if arrival["mean_ps"] > INSERTION_LIMIT:
                fail("%s mean arrival %.1f ps is over %.0f ps" % (name, arrival["mean_ps"], INSERTION_LIMIT))

    # Arcs and budgets, port by port
    report.append("")
    report.append("  %-16s %5s %-14s %7s %14s %14s  %s" % (
        "port", "bits", "clock", "budget", "setup margin", "hold margin", "tightest setup"))
    clock_names = {port.name for port in clock_ports}
    for port in ports:
        if port.budget is None:
            continue
        setup_worst = hold_worst = None
        worst_bit = ""
        related = set()
        for bit in port.bits():
            pin = pins.get(bit)
            if pin is None or pin.get("direction") != port.direction:
                continue
            arcs = arcs_of(pin)
            if port.held:
                for kind in sorted(arcs):
                    fail("%s is held constant, but carries a %s arc" % (bit, kind))
                continue
            expected = INPUT_ARCS if port.direction == "input" else OUTPUT_ARCS
            for kind in sorted(set(arcs) - expected):
                fail("%s carries a %s arc" % (bit, kind))
            for kind in sorted(expected - set(arcs)):
                fail("%s has no %s arc" % (bit, kind))
            for kind in sorted(expected & set(arcs)):
                for arc in arcs[kind]:
                    clock = arc.get("related_pin")
                    if clock not in port.clocks or clock not in clock_names:
                        fail("%s %s arc is related to %s, not %s" % (bit, kind, clock, " or ".join(port.clocks)))
            if not port.clocks:
                continue
            reference = periods.get(port.clocks[0])
            if reference is None:
                fail("%s: clock %s has no period in the limits" % (bit, port.clocks[0]))
                continue

            # The register outside stands at the mean arrival, late when it
            # launches and early when it captures, as the budgets' reference.
            setup = hold = None
            if port.direction == "input":
                data = {edge: driver.at(edge, float(pin.get(edge + "_capacitance", pin.get("capacitance", "0"))))
                        for edge in ("rise", "fall")}
                for arc in arcs.get("setup_rising", []):
                    value = constraint(arc, templates, 0.0, data, 1)
                    timed = latency.get(arc.get("related_pin"))
                    if value is None or timed is None:
                        continue
                    margin = reference["period"] - reference["setup"] - timed["late_ps"] - port.budget - value
                    setup = margin if setup is None else min(setup, margin)
                for arc in arcs.get("hold_rising", []):
                    value = constraint(arc, templates, 0.0, data, -1)
                    timed = latency.get(arc.get("related_pin"))
                    if value is None or timed is None:
                        continue
                    margin = timed["early_ps"] - reference["hold"] - value
                    hold = margin if hold is None else min(hold, margin)
            else:
                # The model's clock-to-output carries no derate, so the top's
                # OCV is put on here. Its checks already hold the block's own.
                edges = arcs.get("rising_edge", [])
                delays = clock_to_output(edges, templates, 0.0, load)
                timed = latency.get(edges[0].get("related_pin")) if edges else None
                if delays and timed:
                    early, late = delays[0] * (1.0 - ocv), delays[1] * (1.0 + ocv)
                    setup = reference["period"] - reference["setup"] - port.budget + timed["early_ps"] - late
                    hold = early - timed["late_ps"] - reference["hold"]
            for kind, margin in (("setup", setup), ("hold", hold)):
                if margin is None:
                    if arcs:
                        fail("%s: the %s margin cannot be computed" % (bit, kind))
                elif margin < 0:
                    fail("%s %s margin %.1f ps is negative" % (bit, kind, margin))
            related.update(arc.get("related_pin") for kinds in arcs.values() for arc in kinds)
            margins.append((corner, bit, setup, hold))
            if setup is not None and (setup_worst is None or setup < setup_worst):
                setup_worst, worst_bit = setup, bit
            if hold is not None and (hold_worst is None or hold < hold_worst):
                hold_worst = hold
        clock_text = "held" if port.held else ",".join(sorted(related)) or "-"
        report.append("  %-16s %5d %-14s %7.0f %14s %14s  %s" % (
            port.name, port.width, clock_text, port.budget,
            "-" if setup_worst is None else "%.1f" % setup_worst,
            "-" if hold_worst is None else "%.1f" % hold_worst, worst_bit))

    # Neighbors joined pin to pin, both clocked at the same time at their pins
    report.append("")
    report.append("  %-30s %5s %14s %14s  %s" % ("output to neighbor input", "bits", "setup slack", "hold slack",
                                               "tightest setup"))
    by_name = {port.name: port for port in ports}
    for source, target in ABUTTED:
        out_port, in_port = by_name.get(source), by_name.get(target)
        if out_port is None or in_port is None or out_port.width != in_port.width or not out_port.clocks:
            fail("%s and %s cannot be paired from the specification" % (source, target))
            continue
        reference = periods.get(out_port.clocks[0])
        if reference is None:
            continue
        setup_worst = hold_worst = None
        worst_bit = ""
        for out_bit, in_bit in zip(out_port.bits(), in_port.bits()):
            out_pin, in_pin = pins.get(out_bit), pins.get(in_bit)
            if out_pin is None or in_pin is None:
                continue
            edges = arcs_of(out_pin).get("rising_edge", [])
            checks = arcs_of(in_pin)
            if not edges or not checks.get("setup_rising") or not checks.get("hold_rising"):
                continue
            data = {}
            for edge in ("rise", "fall"):
                capacitance = float(in_pin.get(edge + "_capacitance", in_pin.get("capacitance", "0")))
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
                transition = max(liberty.lookup(table, templates, point)
                                 for arc in edges for table in arc.children(edge + "_transition"))
                data[edge] = (0.0, transition)
            capacitance = float(in_pin.get("capacitance", "0"))
            early, late = clock_to_output(edges, templates, 0.0, capacitance)
            setup = reference["period"] - reference["setup"] - late * (1.0 + ocv) - max(
                constraint(arc, templates, 0.0, data, 1) for arc in checks["setup_rising"])
            hold = early * (1.0 - ocv) - reference["hold"] - max(
                constraint(arc, templates, 0.0, data, -1) for arc in checks["hold_rising"])
            for kind, slack in (("setup", setup), ("hold", hold)):
                if slack < 0:
                    fail("%s to %s %s slack %.1f ps is negative" % (out_bit, in_bit, kind, slack))
            if setup_worst is None or setup < setup_worst:
                setup_worst, worst_bit = setup, out_bit
            hold_worst = hold if hold_worst is None else min(hold_worst, hold)
        report.append("  %-30s %5d %14s %14s  %s" % (
            "%s to %s" % (source, target), out_port.width,
            "-" if setup_worst is None else "%.1f" % setup_worst,
            "-" if hold_worst is None else "%.1f" % hold_worst, worst_bit))
    report.append("")
    return failures


# ============================================================================
# Reference arrivals
# ============================================================================

def judge_arrivals(references, tolerance, models, report):
    """The core clock's mean arrival of each named corner against its reference."""
    failures = []
    clocks_paths = {corner: clocks_path for corner, _, clocks_path, _ in models}
    report.append("%s mean arrival against the reference, within %.1f ps" % (REFERENCE_CLOCK, tolerance))
    report.append("  %-7s %9s %13s %14s" % ("corner", "mean ps", "reference ps", "difference ps"))
    for corner, reference in references:
        if corner not in clocks_paths:
            failures.append("no model of the corner %s for the %s arrival reference" % (corner, REFERENCE_CLOCK))
            continue
        try:
            arrival = read_clocks(clocks_paths[corner]).get(REFERENCE_CLOCK)
        except (OSError, KeyError, ValueError) as error:
            failures.append("%s: cannot read the clock arrivals %s (%s)" % (corner, clocks_paths[corner], error))
            continue
        if arrival is None:
            failures.append("%s: %s has no mean arrival in %s" % (corner, REFERENCE_CLOCK, clocks_paths[corner]))
            continue
        difference = arrival["mean_ps"] - reference
        report.append("  %-7s %9.1f %13.1f %+14.1f" % (corner, arrival["mean_ps"], reference, difference))
        if abs(difference) > tolerance:
            failures.append("%s: %s mean arrival %.1f ps is %+.1f ps from the reference %.1f ps, beyond %.1f ps" % (
                corner, REFERENCE_CLOCK, arrival["mean_ps"], difference, reference, tolerance))
    report.append("")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off Liberty models against the port table and budgets.")
    parser.add_argument("--spec", required=True, help="interface description with the port table")
    parser.add_argument("--limits", required=True, help="sign-off limits with the clock periods, driver and load")
    parser.add_argument("--sdc", required=True, help="functional constraints with the OCV derate")
    parser.add_argument("--model", nargs=4, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "CLOCKS", "DRIVER_LIBERTY"),
                        help="a corner's model, its mean clock arrivals and the kit library of the port driver")
    parser.add_argument("--slow", required=True, help="corner at which the insertion delay is capped")
    parser.add_argument("--out", required=True, help="file for the printed result")
    parser.add_argument("--margins", help="file for the setup and hold margin of every port bit")
    parser.add_argument("--arrival-reference", nargs=2, action="append", default=[], metavar=("CORNER", "PS"),
                        help="mean arrival of clk that a corner's model must keep")
    parser.add_argument("--arrival-tolerance", type=float, metavar="PS",
                        help="largest difference from each reference arrival")
    args = parser.parse_args()

    references = []
    for corner, value in args.arrival_reference:
        try:
            references.append((corner, float(value)))
        except ValueError:
            parser.error("--arrival-reference %s: %r is no arrival in ps" % (corner, value))
    if references and (args.arrival_tolerance is None or args.arrival_tolerance < 0):
        parser.error("--arrival-reference needs a --arrival-tolerance of zero or more")
    if args.arrival_tolerance is not None and not references:
        parser.error("--arrival-tolerance needs at least one --arrival-reference")

    report = []
    failures = []
    margins = []
    try:
        ports = read_spec(args.spec)
        periods, driver_name, load = read_limits(args.limits, "func")
        ocv = read_derate(args.sdc)
        if driver_name is None:
            raise ValueError("%s names no port driver" % args.limits)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        failures.append("cannot read the specification: %s" % error)
        ports = []
    if args.slow not in [model[0] for model in args.model]:
        failures.append("no model of the slow corner %s" % args.slow)

    if ports:
        report.append("Ports of %s against %s, driver %s, load %.1f fF, OCV %.0f%%" % (
            args.spec, args.limits, driver_name, load, 100 * ocv))
        report.append("")
        for corner, model_path, clocks_path, driver_path in args.model:
            try:
                driver = Driver(driver_path, driver_name)
            except (OSError, ValueError, liberty.LibertyError) as error:
                failures.append("%s: cannot read the port driver (%s)" % (corner, error))
                continue
            failures += judge_corner(corner, model_path, clocks_path, driver, ports, periods, load, ocv,
                                     args.slow, report, margins)
    # Listed first, so that a cut list of failures never hides them
    if references:
        failures[:0] = judge_arrivals(references, args.arrival_tolerance, args.model, report)

    kinds = collections.Counter(re.sub(r"\[\d+\]", "[*]", failure) for failure in failures)
    shown = failures[:LISTED_FAILURES]
    report += ["FAIL  %s" % failure for failure in shown]
    if len(failures) > len(shown):
        report.append("FAIL  and %d more, %d kinds" % (len(failures) - len(shown), len(kinds)))
    verdict = "FAIL, %d failures" % len(failures) if failures else "PASS (%d ports at %d corners)" % (
        sum(len(port.bits()) for port in ports), len(args.model))
    report.append("MODEL BUDGETS %s" % verdict)

    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if args.margins:
        with open(args.margins, "w") as handle:
            handle.write("corner\tport\tsetup_ps\thold_ps\n")
            for corner, bit, setup, hold in margins:
                handle.write("%s\t%s\t%s\t%s\n" % (corner, bit, "-" if setup is None else "%.1f" % setup,
                                                   "-" if hold is None else "%.1f" % hold))
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
