#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py  ECO cones mapped onto a layout's spare cells
# ----------------------------------------------------------------------------

import argparse
import collections
import itertools
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import TIE_CELLS, Design, compile_function, read_functions, register_key  # noqa: E402
from netlist import read_lefs, settings_lefs  # noqa: E402

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
MAX_VARIABLES = 10
# Wire, in database units, that a rerouted net wired above the ECO's layers
# is worth, and each such layer on top
UPPER_NET_COST = 100 * 1000
UPPER_LAYER_COST = 1000 * 1000
SOLVER = ["z3", "-smt2", "-T:600"]


# ============================================================================
# Inputs
# ============================================================================

def read_registers(path):
    """(name, kind) pairs of the register list; kind is new or changed."""
    wanted = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            wanted.append((words[0], words[1] if len(words) > 1 else ""))
    if not wanted:
        raise SystemExit("%s: no registers" % path)
    if any(kind not in ("new", "changed") for _, kind in wanted):
        raise SystemExit("%s: each register is 'new' or 'changed'" % path)
    return wanted


def read_positions(path):
    """Origin of every placed instance and port pin of a DEF, in database units."""
    positions = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS") and section is None:
            section = words[0]
            continue
        if section and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if found:
            name = found.group(1).replace("\\", "")
            positions[name if section == "COMPONENTS" else "port:" + name] = (int(found.group(2)), int(found.group(3)))
        statement = ""
    return positions


def read_net_layers(path, names):
    """Metal layers that the wiring of each named net uses, vias included."""
    via_metals = {}
    layers = {name: set() for name in names}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS") and len(words) > 1 and words[1].isdigit():
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "VIAS":
            found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            if found and words[0] == "-":
                via_metals[words[1]] = {found.group(1), found.group(2)}
            elif words[0] == "-":
                via_metals[words[1]] = set(re.findall(r"RECT (M\d+)", line))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
            if net not in layers:
                continue
            for layer, via in re.findall(r"(?:\+ ROUTED|\+ FIXED|NEW) (M\d+) (?:\( [^)]*\) )+(\S*)", line):
                layers[net].add(layer)
                if via.startswith("VIA") and re.match(r"^VIA\d\d$", via):
                    layers[net].update({"M" + via[3], "M" + via[4]})
                elif via in via_metals:
                    layers[net].update(via_metals[via])
    return layers


# ============================================================================
# Truth tables
# ============================================================================

class Tables:
    """Truth tables over a fixed list of variables, as integers of 2**n bits."""

    def __init__(self, variables):
        self.variables = list(variables)
        self.rows = 1 << len(self.variables)
        self.ones = (1 << self.rows) - 1
        self.columns = []
        for index in range(len(self.variables)):
            column = 0
            for row in range(self.rows):
                if (row >> index) & 1:
                    column |= 1 << row
            self.columns.append(column)

    def variable(self, name):
        return self.columns[self.variables.index(name)]


def evaluate_net(design, functions, net, leaf, tables, memo, path=()):
    """Table of a net, through combinational cells down to the nets that leaf() names."""
    if net in memo:
        return memo[net]
    value = leaf(net)
    if value is not None:
        memo[net] = value
        return value
    if net in path:
        raise SystemExit("combinational loop through net %s" % net)
    inst, pin = design.driver.get(net, (None, None))
    if inst is None or inst == "":
        raise SystemExit("net %s reaches no register, tie or known net" % net)
    master = design.master(inst)
    if master in TIE_CELLS:
        memo[net] = tables.ones if TIE_CELLS[master] else 0
        return memo[net]
    if design.is_source(inst) or master not in functions or pin not in functions[master]:
        raise SystemExit("net %s is driven by %s (%s), which is no combinational cell" % (net, inst, master))
    names, function = compile_function(functions[master][pin], design.cells[master].pins)
    arguments = []
    for name in names:
        source = design.pins[inst].get(name)
        if source is None:
            raise SystemExit("%s/%s is not connected" % (inst, name))
        arguments.append(evaluate_net(design, functions, source, leaf, tables, memo, path + (net,)))
    memo[net] = function(tables.ones, *arguments) if names else function(tables.ones, 0)
    return memo[net]


def cone_sources(design, net, found, seen):
    """Register outputs and ports that a net's combinational cone starts from."""
    if net in seen:
        return
    seen.add(net)
    inst, pin = design.driver.get(net, (None, None))
    if inst is None:
        raise SystemExit("net %s of the new netlist has no driver" % net)
    if inst == "":
        found["port:" + pin] = None
        return
    master = design.master(inst)
    if master in TIE_CELLS:
        return
    if design.is_source(inst):
        if pin not in ("Q", "QN"):
            raise SystemExit("the cone of %s starts at %s/%s, which is no register output" % (net, inst, pin))
        found[register_key(inst)] = None
        return
    for in_pin, in_net in design.pins[inst].items():
        if design.cells[master].pins.get(in_pin) != "OUTPUT":
            cone_sources(design, in_net, found, seen)


def register_output_value(pin, tables, key):
    state = tables.variable(key)
    return state ^ tables.ones if pin == "QN" else state


# ============================================================================
# Clocks and spares
# ============================================================================

def clock_root(design, net):
    """Port or clock gate at the head of a clock net, through buffers and inverters."""
    for _ in range(64):
        inst, pin = design.driver.get(net, (None, None))
        if inst is None:
            return None
        if inst == "":
            return "port " + pin
        master = design.master(inst)
        if master.startswith("ICG"):
            return "gate " + register_key(inst)
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return "cell " + inst
        inputs = [in_net for in_pin, in_net in design.pins[inst].items() if design.cells[master].pins.get(in_pin) == "INPUT"]
        net = inputs[0]
    return None


class Spare:
    def __init__(self, name, group, kind, master):
        self.name = name
        self.group = group
        self.kind = kind
        self.master = master


def find_spares(design, functions):
    """Free spare cells: every data input on a tie net, and a gate's output driving nothing."""
    spares = []
    for inst in sorted(design.netlist.instances):
        found = SPARE_NAME.match(inst)
        if not found:
            continue
        master = design.master(inst)
        cell = design.cells[master]
        data_inputs = [pin for pin, direction in cell.pins.items()
                       if direction == "INPUT" and pin not in cell.clock_pins and pin not in ("SE", "SI")]
        tied = all(design.driver.get(design.pins[inst].get(pin), ("", ""))[0] != ""
                   and design.master(design.driver[design.pins[inst][pin]][0]) in TIE_CELLS
                   for pin in data_inputs if design.pins[inst].get(pin))
        if not tied or any(design.pins[inst].get(pin) is None for pin in data_inputs):
            continue
        if not master.startswith(("SDF", "DFF")):
            outputs = [design.pins[inst].get(pin) for pin in cell.outputs()]
            if any(net is not None and design.loads.get(net) for net in outputs):
                continue
            if master not in functions:
                continue
        spares.append(Spare(inst, int(found.group(1)), found.group(2), master))
    return spares


def gate_library(spares, functions, cells):
    """Logic functions of the free spare gates, one entry a master."""
    library = {}
    for spare in spares:
        master = spare.master
        if master in library:
            library[master]["free"] += 1
        if master in library or master.startswith(("SDF", "DFF")):
            continue
        cell = cells[master]
        outputs = cell.outputs()
        if len(outputs) != 1 or outputs[0] not in functions[master]:
            continue
        inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "INPUT")
        names, function = compile_function(functions[master][outputs[0]], cell.pins)
        library[master] = {"inputs": inputs, "output": outputs[0], "names": names, "function": function,
                           "text": functions[master][outputs[0]], "kind": spare.kind, "area": cell.area, "free": 1}
    return library


def pin_table(entry):
    """Table of a gate over its own inputs, for symmetry and identity tests."""
    tables = Tables(entry["inputs"])
    arguments = [tables.variable(name) for name in entry["names"]]
    return tables, entry["function"](tables.ones, *arguments)


def is_identity(entry):
    tables, table = pin_table(entry)
    return len(entry["inputs"]) == 1 and table == tables.columns[0]


# ============================================================================
# Exact mapping
# ============================================================================

def smt_expression(text, pins):
    """A Liberty function as an SMT-LIB bit-vector term on pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(bvnot %s)" % primary()
        if token == "(":
            value = sum_term()
            take()
            return value
        if token in ("0", "1"):
            raise SystemExit("constant in a spare cell function: %s" % text)
        return pins[token]

    def product():
        value = primary()
        while peek() in ("*", "^") or (peek() not in (None, "+", ")")):
            if peek() == "*":
                take()
                value = "(bvand %s %s)" % (value, primary())
            elif peek() == "^":
                take()
                value = "(bvxor %s %s)" % (value, primary())
            else:
                value = "(bvand %s %s)" % (value, primary())
        return value

    def sum_term():
        value = product()
        while peek() == "+":
            take()
            value = "(bvor %s %s)" % (value, product())
        return value

    return sum_term()


def solve(pool, targets, library, gates, width, work):
    """Fewest spare gates that give every target from the pool, or None."""
    masters = sorted(library)
    pins_most = max(len(library[master]["inputs"]) for master in masters)
    kind_bits = max(1, (len(masters) - 1).bit_length())
    choice_bits = max(1, (len(pool) + gates).bit_length())

    def constant(value, bits):
        return "(_ bv%d %d)" % (value, bits)

    lines = ["(set-option :produce-models true)", "(set-option :random-seed 0)"]
    for index, value in enumerate(pool):
        lines.append("(define-fun p%d () (_ BitVec %d) %s)" % (index, width, constant(value, width)))
    for gate in range(gates):
        lines.append("(declare-fun t%d () (_ BitVec %d))" % (gate, kind_bits))
        lines.append("(assert (bvult t%d %s))" % (gate, constant(len(masters), kind_bits)))
        for slot in range(pins_most):
            lines.append("(declare-fun s%d_%d () (_ BitVec %d))" % (gate, slot, choice_bits))
            lines.append("(assert (bvult s%d_%d %s))" % (gate, slot, constant(len(pool) + gate, choice_bits)))
            choices = ["p%d" % index for index in range(len(pool))] + ["g%d" % earlier for earlier in range(gate)]
            term = choices[-1]
            for index in range(len(choices) - 2, -1, -1):
                term = "(ite (= s%d_%d %s) %s %s)" % (gate, slot, constant(index, choice_bits), choices[index], term)
            lines.append("(define-fun v%d_%d () (_ BitVec %d) %s)" % (gate, slot, width, term))
        term = None
        for number in range(len(masters) - 1, -1, -1):
            entry = library[masters[number]]
            pins = {pin: "v%d_%d" % (gate, slot) for slot, pin in enumerate(entry["inputs"])}
            value = smt_expression(entry["text"], pins)
            term = value if term is None else "(ite (= t%d %s) %s %s)" % (gate, constant(number, kind_bits), value, term)
        lines.append("(define-fun g%d () (_ BitVec %d) %s)" % (gate, width, term))

        # Unused slots are 0 and pins that swap freely are in order, so that
        # no network is searched twice.
        for number, master in enumerate(masters):
            entry = library[master]
            used = len(entry["inputs"])
            rules = ["(= s%d_%d %s)" % (gate, slot, constant(0, choice_bits)) for slot in range(used, pins_most)]
            tables, table = pin_table(entry)
            for first, second in itertools.combinations(range(used), 2):
                swapped = dict(zip(entry["inputs"], entry["inputs"]))
                swapped[entry["inputs"][first]], swapped[entry["inputs"][second]] = entry["inputs"][second], entry["inputs"][first]
                arguments = [tables.variable(swapped[name]) for name in entry["names"]]
                if entry["function"](tables.ones, *arguments) == table:
                    rules.append("(bvult s%d_%d s%d_%d)" % (gate, first, gate, second))
            if rules:
                lines.append("(assert (=> (= t%d %s) (and %s)))" % (gate, constant(number, kind_bits), " ".join(rules)))

    # No master is used more often than it has free spares.
    for number, master in enumerate(masters):
        uses = " ".join("(ite (= t%d %s) 1 0)" % (gate, constant(number, kind_bits)) for gate in range(gates))
        lines.append("(assert (<= (+ 0 %s) %d))" % (uses, library[master]["free"]))

    # Every gate feeds a later gate or gives a target.
    for gate in range(gates):
        uses = ["(= g%d %s)" % (gate, constant(target, width)) for target in targets]
        for later in range(gate + 1, gates):
            for slot in range(pins_most):
                active = ["(= t%d %s)" % (later, constant(number, kind_bits))
                          for number, master in enumerate(masters) if len(library[master]["inputs"]) > slot]
                uses.append("(and (= s%d_%d %s) (or %s))" % (later, slot, constant(len(pool) + gate, choice_bits), " ".join(active)))
        lines.append("(assert (or %s))" % " ".join(uses))
    for target in targets:
        lines.append("(assert (or %s))" % " ".join("(= g%d %s)" % (gate, constant(target, width)) for gate in range(gates)))

    # Of the networks with this many gates, the one of least cell area
    areas = []
    for gate in range(gates):
        term = "0"
        for number in range(len(masters) - 1, -1, -1):
            area = int(round(library[masters[number]]["area"] * 1e4))
            term = "(ite (= t%d %s) %d %s)" % (gate, constant(number, kind_bits), area, term)
        areas.append(term)
    lines.append("(minimize (+ %s))" % " ".join(areas) if len(areas) > 1 else "(minimize %s)" % areas[0])
    lines.append("(check-sat)")
    names = ["t%d" % gate for gate in range(gates)] + ["s%d_%d" % (gate, slot) for gate in range(gates) for slot in range(pins_most)]
    lines.append("(get-value (%s))" % " ".join(names))

    path = os.path.join(work, "map_%d.smt2" % gates)
    open(path, "w").write("\n".join(lines) + "\n")
    result = subprocess.run(SOLVER + [path], capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()
    if not answer or answer[0] not in ("sat", "unsat"):
        raise SystemExit("the solver gave no answer for %d gates: %s" % (gates, (result.stdout + result.stderr).strip()[:200]))
    if answer[0] == "unsat":
        return None
    values = {}
    for name, value in re.findall(r"\((\w+) (#b[01]+|#x[0-9a-f]+)\)", result.stdout):
        values[name] = int(value[2:], 2 if value[1] == "b" else 16)
    network = []
    for gate in range(gates):
        master = masters[values["t%d" % gate]]
        inputs = [values["s%d_%d" % (gate, slot)] for slot in range(len(library[master]["inputs"]))]
        network.append((master, inputs))
    return network


def network_tables(network, pool, library, tables):
    values = list(pool)
    for master, inputs in network:
        entry = library[master]
        by_pin = {pin: values[index] for pin, index in zip(entry["inputs"], inputs)}
        values.append(entry["function"](tables.ones, *[by_pin[name] for name in entry["names"]]))
    return values[len(pool):]


# ============================================================================
# Placement of the mapped gates on spares
# ============================================================================

def half_perimeter(points):
    if len(points) < 2:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def nearest(candidates, point, positions):
    if not candidates:
        raise SystemExit("too few free spares of one master for the mapped cones")
    return min(candidates, key=lambda name: (abs(positions[name][0] - point[0]) + abs(positions[name][1] - point[1]), name))


# ============================================================================
# Check of a patch
# ============================================================================

def check_patch(start, functions, tables, pins, registers, targets, new_flops):
    """Next state of every listed register in the patched layout, against its target."""
    patched = {inst: dict(connections) for inst, connections in start.pins.items()}
    driver = dict(start.driver)
    for inst, pin, net in pins:
        if inst not in patched:
            raise SystemExit("the patch names %s, which is not in the layout" % inst)
        master = start.master(inst)
        if pin not in start.cells[master].pins:
            raise SystemExit("the patch names %s/%s, which %s lacks" % (inst, pin, master))
        old = patched[inst].get(pin)
        if start.cells[master].pins[pin] == "OUTPUT":
            if old is not None and driver.get(old) == (inst, pin):
                del driver[old]
            if net in driver:
                raise SystemExit("the patch drives net %s from %s/%s and %s/%s" % ((net, inst, pin) + driver[net]))
            driver[net] = (inst, pin)
        patched[inst][pin] = net

    view = Design.__new__(Design)
    view.netlist = start.netlist
    view.cells = start.cells
    view.pins = patched
    view.driver = driver
    view.loads = start.loads
    flop_of = {flop: name for name, flop in new_flops.items()}

    def leaf(net):
        inst, pin = driver.get(net, (None, None))
        if inst in flop_of:
            return register_output_value(pin, tables, flop_of[inst])
        if inst and view.is_source(inst) and not inst.startswith("spare_"):
            key = register_key(inst)
            if key in tables.variables:
                return register_output_value(pin, tables, key)
        if inst == "" and "port:" + pin in tables.variables:
            return tables.variable("port:" + pin)
        return None

    wrong = []
    memo = {}
    for name, kind in registers:
        inst = new_flops[name] if kind == "new" else start_register(start, name)
        for pin, target in targets[name].items():
            net = patched[inst].get(pin)
            if net is None:
                raise SystemExit("%s/%s is not connected in the patched layout" % (inst, pin))
            if evaluate_net(view, functions, net, leaf, tables, memo) != target:
                wrong.append("%s/%s" % (inst, pin))
    return wrong


def start_register(start, name):
    for inst in start.netlist.instances:
        if register_key(inst) == name and start.is_source(inst):
            return inst
    raise SystemExit("register %s is not in the layout" % name)


def read_patch(path):
    """Pin connections and new-register flops of a patch that this script wrote."""
    sections = {}
    name = None
    for line in open(path):
        found = re.match(r"^set (\w+) \{$", line)
        if found:
            name = found.group(1)
            sections[name] = []
        elif line.startswith("}"):
            name = None
        elif name:
            sections[name].append(line.strip())
    pins = [re.match(r"^\{\{(.+?)\} (\S+) \{(.+?)\}\}$", line).groups() for line in sections.get("eco_pins", [])]
    flops = dict(re.match(r"^\{\{(.+?)\} \{(.+?)\}\}$", line).groups() for line in sections.get("eco_registers", []))
    return pins, flops


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Map the cones of new and changed registers onto a layout's free spare cells.")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the spare base")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the spare base, for places")
    parser.add_argument("--registers", required=True, help="file of new and changed registers, one a line")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gates", type=int, default=8, help="most spare gates the cones may take")
    parser.add_argument("--route-layers", nargs=2, default=["M2", "M3"], metavar=("BOTTOM", "TOP"),
                        help="layers that the ECO routes on; nets wired above them are taken last")
    parser.add_argument("--pad", action="append", default=[], help="register whose data input gets a spare delay cell")
    parser.add_argument("--check", help="check this patch instead of writing one")
    parser.add_argument("--tcl", help="patch for the ECO script")
    parser.add_argument("--report")
    args = parser.parse_args()
    if not args.check and not (args.tcl and args.report):
        parser.error("--tcl and --report are needed unless --check is given")

    cells = read_lefs(settings_lefs(args.settings))
    functions = read_functions(args.liberty)
    new = Design(args.new, cells)
    start = Design(args.start, cells)
    registers = read_registers(args.registers)
    kinds = dict(registers)

    new_registers = {register_key(inst): inst for inst in new.netlist.instances if new.is_source(inst)}
    start_registers = {register_key(inst): inst for inst in start.netlist.instances
                       if start.is_source(inst) and not SPARE_NAME.match(inst)}
    for name, kind in registers:
        if name not in new_registers:
            raise SystemExit("register %s is not in %s" % (name, args.new))
        if (kind == "new") == (name in start_registers):
            raise SystemExit("register %s is listed as %s but %s in %s" % (
                name, kind, "present" if name in start_registers else "absent", args.start))
    missing = sorted(set(new_registers) - set(start_registers) - set(kinds))
    if missing:
        raise SystemExit("registers of the new netlist missing from the layout and not listed: %s" % ", ".join(missing[:10]))

    # Cones of the new netlist, over the registers and ports they start from
    data_pins = {}
    sources = {}
    for name, _ in registers:
        inst = new_registers[name]
        master = new.master(inst)
        data_pins[name] = {pin: net for pin, net in new.pins[inst].items()
                           if cells[master].pins.get(pin) == "INPUT" and pin not in cells[master].clock_pins}
        for net in data_pins[name].values():
            cone_sources(new, net, sources, set())
    variables = sorted(sources)
    if len(variables) > MAX_VARIABLES:
        raise SystemExit("the cones start from %d registers and ports, more than %d: %s" % (
            len(variables), MAX_VARIABLES, ", ".join(variables)))
    for variable in variables:
        if not variable.startswith("port:") and variable not in start_registers and kinds.get(variable) != "new":
            raise SystemExit("cone source %s is not in the layout" % variable)
    tables = Tables(variables)

    def new_leaf(net):
        inst, pin = new.driver.get(net, (None, None))
        if inst == "":
            return tables.variable("port:" + pin)
        if inst and new.is_source(inst) and not new.master(inst).startswith("ICG"):
            return register_output_value(pin, tables, register_key(inst))
        return None

    memo = {}
    targets = {name: {pin: evaluate_net(new, functions, net, new_leaf, tables, memo) for pin, net in pins.items()}
               for name, pins in data_pins.items()}

    # Free spares, and a spare flop on the clock of each new register
    spares = find_spares(start, functions)
    if not spares:
        raise SystemExit("%s has no free spare cells" % args.start)
    positions = read_positions(args.def_path)
    for spare in spares:
        if spare.name not in positions:
            raise SystemExit("spare %s is not placed in %s" % (spare.name, args.def_path))
    flop_spares = {}
    for name, kind in registers:
        if kind != "new":
            continue
        inst = new_registers[name]
        clock_pin = [pin for pin in new.pins[inst] if pin in cells[new.master(inst)].clock_pins][0]
        root = clock_root(new, new.pins[inst][clock_pin])
        chosen = []
        for spare in spares:
            if not spare.master.startswith("SDF"):
                continue
            spare_clock = [pin for pin in start.pins[spare.name] if pin in cells[spare.master].clock_pins]
            if spare_clock and clock_root(start, start.pins[spare.name][spare_clock[0]]) == root:
                chosen.append(spare.name)
        if not chosen:
            raise SystemExit("no free spare flop hangs on the clock of %s (%s)" % (name, root))
        flop_spares[name] = chosen

    if args.check:
        pins, flops = read_patch(args.check)
        wrong = check_patch(start, functions, tables, pins, registers, targets, flops)
        if wrong:
            raise SystemExit("%s: next state differs from the new netlist at %s" % (args.check, ", ".join(wrong)))
        print("%s: every listed register takes the next state of the new netlist" % args.check)
        return

    # Layout nets that are functions of the cone's sources alone
    known = {}
    for variable in variables:
        if variable.startswith("port:"):
            known[start.netlist.net(variable[5:])] = tables.variable(variable)
        elif kinds.get(variable) != "new":
            inst = start_registers[variable]
            for pin, net in start.pins[inst].items():
                if cells[start.master(inst)].pins.get(pin) == "OUTPUT":
                    known[net] = register_output_value(pin, tables, variable)
    front = collections.deque(sorted(known))
    while front:
        net = front.popleft()
        for inst, _ in start.loads.get(net, []):
            if not inst or start.is_source(inst) or SPARE_NAME.match(inst):
                continue
            master = start.master(inst)
            if master not in functions or master in TIE_CELLS:
                continue
            inputs = [in_net for pin, in_net in start.pins[inst].items() if cells[master].pins.get(pin) != "OUTPUT"]
            if not all(in_net in known for in_net in inputs):
                continue
            for pin, out_net in start.pins[inst].items():
                if cells[master].pins.get(pin) == "OUTPUT" and out_net not in known and pin in functions[master]:
                    names, function = compile_function(functions[master][pin], cells[master].pins)
                    known[out_net] = function(tables.ones, *[known[start.pins[inst][name]] for name in names])
                    front.append(out_net)

    # Pool of distinct functions; each new register's own state comes from
    # the output of its spare flop.
    by_table = collections.defaultdict(list)
    for net, table in known.items():
        if table in (0, tables.ones):
            continue
        by_table[table].append(net)
    flop_output = {}
    for name, kind in registers:
        if kind == "new":
            master = start.master(flop_spares[name][0])
            pin = cells[master].outputs()[0]
            table = tables.variable(name) ^ (tables.ones if pin == "QN" else 0)
            flop_output[table] = name
            by_table.setdefault(table, [])
    pool = sorted(by_table, key=lambda table: (min(by_table[table]) if by_table[table] else "", table))

    # Hold padding adds an identity cell in front of the register's input.
    library = gate_library(spares, functions, cells)
    logic = {master: entry for master, entry in library.items() if not is_identity(entry)}
    delays = sorted((master for master, entry in library.items() if is_identity(entry)),
                    key=lambda master: (not master.startswith("HB"), master))
    for name in args.pad:
        if name not in kinds:
            raise SystemExit("padded register %s is not listed" % name)
        if not delays:
            raise SystemExit("no free spare delay cell or buffer for %s" % name)

    # A rerouted net loses its old wires too, so a net wired above the ECO's
    # layers would change those masks. Such nets, and the spares whose tie
    # or scan nets are wired so, are taken only where nothing else serves.
    bottom, top = (int(layer[1:]) for layer in args.route_layers)
    allowed = {"M1"} | {"M%d" % number for number in range(bottom, top + 1)}
    ties = {spare.name: start.pins[spare.name][pin] for spare in spares for pin in cells[spare.master].pins
            if pin in start.pins[spare.name] and start.driver.get(start.pins[spare.name][pin], ("", ""))[0]
            and start.master(start.driver[start.pins[spare.name][pin]][0]) in TIE_CELLS}
    links = {flop: start.pins[flop].get(cells[start.master(flop)].outputs()[0])
             for flops in flop_spares.values() for flop in flops}
    old_data = [start.pins[start_registers[name]].get(pin) for name, kind in registers if kind == "changed"
                for pin in targets[name]]
    layer_nets = set(known) | set(ties.values()) | {net for net in links.values() if net} | {net for net in old_data if net}
    net_layers = read_net_layers(args.def_path, layer_nets)

    def metals(net):
        return {layer for layer in net_layers.get(net, set()) if layer not in allowed}

    def upper(net):
        return bool(metals(net))

    # The pool is cut at the lowest ceiling of base wiring that still gives
    # every target, so that the fewest upper masks change.
    full_by_table = dict(by_table)
    highest = max([int(layer[1:]) for net in known for layer in net_layers.get(net, set())] + [top])
    wanted = sorted({target for pins in targets.values() for target in pins.values()})
    network = None
    with tempfile.TemporaryDirectory() as work:
        for ceiling in range(top, highest + 1):
            below = allowed | {"M%d" % number for number in range(top + 1, ceiling + 1)}
            cut = {table: [net for net in nets if net_layers.get(net, set()) <= below] for table, nets in full_by_table.items()}
            choice_pool = [table for table in pool if cut[table] or table in flop_output]
            needed = [target for target in wanted if target not in choice_pool or not cut.get(target)]
            network = [] if not needed else None
            for gates in range(1, args.gates + 1):
                if network is not None:
                    break
                network = solve(choice_pool, needed, logic, gates, tables.rows, work)
            if network is not None:
                break
        else:
            raise SystemExit("the cones need more than %d spare gates" % args.gates)
    pool = choice_pool
    by_table = {table: cut[table] for table in pool}
    ceiling_layer = "M%d" % ceiling
    outputs = network_tables(network, pool, logic, tables)

    # Logical nodes: gates, then the padding cells and new flops
    nodes = []
    for index, (master, inputs) in enumerate(network):
        sources = [("pool", pool[number]) if number < len(pool) else ("node", "gate_%d" % (number - len(pool) + 1))
                   for number in inputs]
        nodes.append({"name": "gate_%d" % (index + 1), "master": master, "pins": logic[master]["inputs"],
                      "output": logic[master]["output"], "sources": sources, "table": outputs[index]})

    def source_of(table):
        if table in by_table and (by_table[table] or table in flop_output):
            return ("pool", table)
        for node in nodes:
            if node.get("table") == table:
                return ("node", node["name"])
        raise SystemExit("no gate gives a target")

    sinks = []
    for name, kind in registers:
        for pin, target in sorted(targets[name].items()):
            source = source_of(target)
            if name in args.pad:
                master = delays[0]
                entry = library[master]
                nodes.append({"name": "pad_%s" % re.sub(r"\W", "_", name), "master": master, "pins": entry["inputs"],
                              "output": entry["output"], "sources": [source], "table": target, "pad": True})
                source = ("node", nodes[-1]["name"])
            sinks.append((name, kind, pin, source))

    # Places. Fixed are the changed registers and the layout registers that
    # the cones start from; the rest start at their mean.
    fixed = {}
    for name, kind in registers:
        if kind == "changed":
            fixed[name] = positions[start_registers[name]]
    anchors = list(fixed.values()) + [positions[start_registers[variable]] for variable in variables
                                      if variable in start_registers and start_registers[variable] in positions]
    centre = (sum(x for x, _ in anchors) // len(anchors), sum(y for _, y in anchors) // len(anchors))

    free_by_master = collections.defaultdict(list)
    for spare in spares:
        free_by_master[spare.master].append(spare.name)
    assigned = {}
    for node in nodes:
        assigned[node["name"]] = nearest([name for name in free_by_master[node["master"]]
                                          if name not in assigned.values()], centre, positions)
    for name in sorted(flop_spares):
        assigned["flop:" + name] = nearest([spare for spare in flop_spares[name] if spare not in assigned.values()],
                                           centre, positions)

    def pins_of(net):
        points = []
        inst, _ = start.driver.get(net, ("", ""))
        if inst:
            points.append(positions[inst])
        for load, _ in start.loads.get(net, []):
            if load in positions:
                points.append(positions[load])
        return points

    def flop_output_net(name):
        """Output net of the spare flop of a new register, or a new net."""
        flop = assigned["flop:" + name]
        net = start.pins[flop].get(cells[start.master(flop)].outputs()[0])
        return net if net is not None else "new:flop_" + name

    def net_of(use, source):
        if source[0] == "node":
            return "new:" + source[1]
        if source[1] in flop_output:
            return flop_output_net(flop_output[source[1]])
        return choice[use]

    def uses():
        for node in nodes:
            for index, source in enumerate(node["sources"]):
                yield (node["name"], index), source
        for name, kind, pin, source in sinks:
            yield ("sink", name, pin), source

    def place_of(use):
        if use[0] == "sink":
            name = use[1]
            return positions[assigned["flop:" + name]] if kinds[name] == "new" else fixed[name]
        return positions[assigned[use[0]]]

    def cost():
        """Half perimeter of every net that the patch reroutes, existing pins included."""
        nets = collections.defaultdict(list)
        for node in nodes:
            nets["new:" + node["name"]].append(positions[assigned[node["name"]]])
        for name in flop_spares:
            net = flop_output_net(name)
            if net.startswith("new:"):
                nets[net].append(positions[assigned["flop:" + name]])
        for use, source in uses():
            nets[net_of(use, source)].append(place_of(use))
        wire = sum(half_perimeter(points + ([] if net.startswith("new:") else pins_of(net))) for net, points in nets.items())
        rerouted = [net for net in set(nets) | {ties[spare] for spare in assigned.values() if spare in ties}
                    if not net.startswith("new:")]
        layers = set().union(*[metals(net) for net in rerouted]) if rerouted else set()
        return wire + UPPER_LAYER_COST * len(layers) + UPPER_NET_COST * sum(1 for net in rerouted if upper(net))

    choice = {}
    for use, source in uses():
        if source[0] == "pool" and source[1] not in flop_output:
            choice[use] = sorted(by_table[source[1]])[0]

    # Nets and spares are chosen in turn until neither changes, each step
    # taking the choice of least wire.
    for _ in range(20):
        moved = False
        for use in sorted(choice):
            table = dict(uses())[use][1]
            current = choice[use]
            best = (cost(), current)
            for net in sorted(by_table[table]):
                choice[use] = net
                best = min(best, (cost(), net))
            choice[use] = best[1]
            moved |= best[1] != current
        for key in sorted(assigned):
            if key.startswith("flop:"):
                options = flop_spares[key[5:]]
            else:
                options = free_by_master[next(node["master"] for node in nodes if node["name"] == key)]
            current = assigned[key]
            best = (cost(), current)
            for option in sorted(options):
                if option != current and option in assigned.values():
                    continue
                assigned[key] = option
                best = min(best, (cost(), option))
            assigned[key] = best[1]
            moved |= best[1] != current
        if not moved:
            break

    # Patch: pin and net pairs on the layout
    def layout_net(use, source):
        net = net_of(use, source)
        return "eco2_" + net[4:] if net.startswith("new:") else net

    pins = []
    for node in nodes:
        inst = assigned[node["name"]]
        for index, source in enumerate(node["sources"]):
            pins.append((inst, node["pins"][index], layout_net((node["name"], index), source)))
        pins.append((inst, node["output"], "eco2_" + node["name"]))
    for name, kind, pin, source in sinks:
        inst = assigned["flop:" + name] if kind == "new" else start_registers[name]
        pins.append((inst, pin, layout_net(("sink", name, pin), source)))
    new_flops = {}
    for name in sorted(flop_spares):
        flop = new_flops[name] = assigned["flop:" + name]
        net = flop_output_net(name)
        if net.startswith("new:"):
            pins.append((flop, cells[start.master(flop)].outputs()[0], "eco2_" + net[4:]))

    wrong = check_patch(start, functions, tables, pins, registers, targets, new_flops)
    if wrong:
        raise SystemExit("the mapped cones give the wrong next state at %s" % ", ".join(wrong))

    def tcl(text):
        return "{" + text + "}"

    lines = ["# Generated by scripts/spare_map.py from %s and %s" % (args.new, args.start), ""]
    lines.append("set eco_pins {")
    for inst, pin, net in pins:
        lines.append("    {%s %s %s}" % (tcl(inst), pin, tcl(net)))
    lines.append("}")
    lines.append("set eco_registers {")
    for name, flop in sorted(new_flops.items()):
        lines.append("    {%s %s}" % (tcl(name), tcl(flop)))
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    existing = sorted({net for inst, pin, net in pins if net in start.driver or net in start.loads})
    created = sorted({net for inst, pin, net in pins} - set(existing))
    old_nets = sorted({start.pins[inst][pin] for inst, pin, net in pins
                       if start.pins[inst].get(pin) and start.pins[inst][pin] not in existing})
    report = ["Spare mapping of %s onto %s" % (args.new, args.start), ""]
    report.append("%-40s %s" % ("register", "change"))
    for name, kind in registers:
        report.append("%-40s %s" % (name, kind))
    report.append("")
    report.append("cone sources         %4d  %s" % (len(variables), " ".join(variables)))
    report.append("layout nets of them  %4d  in %d functions" % (len(known), len(by_table)))
    report.append("spare gates          %4d" % len(nodes))
    report.append("spare flops          %4d" % len(new_flops))
    report.append("nets used            %4d" % len(existing))
    report.append("nets made            %4d" % len(created))
    report.append("nets left by pins    %4d" % len(old_nets))
    report.append("nets to reroute      %4d" % len(set(existing) | set(created) | set(old_nets)))
    report.append("of them wired above  %4d  (%s to %s routed, nets taken up to %s)" % (
        sum(1 for net in set(existing) | set(old_nets) if upper(net)), args.route_layers[0], args.route_layers[1], ceiling_layer))
    report.append("wire, half perimeter %7.1f um" % (cost() / 1000.0))
    report.append("")
    report.append("spares used")
    for key in sorted(assigned, key=lambda key: (key.startswith("flop:"), key)):
        spare = assigned[key]
        x, y = positions[spare]
        label = key if not key.startswith("flop:") else key[5:]
        report.append("  %-26s %-24s %-22s %7.2f %7.2f" % (label, spare, start.master(spare), x / 1000.0, y / 1000.0))
    report.append("")
    report.append("connections")
    for inst, pin, net in pins:
        old = start.pins.get(inst, {}).get(pin)
        report.append("  %-36s %-4s %-28s was %s" % (inst, pin, net, old))
    report.append("")
    report.append("nets rerouted, with the metal layers of their base wiring")
    for net in sorted(set(existing) | set(created) | set(old_nets)):
        wired = " ".join(sorted(net_layers.get(net, set()), key=lambda layer: int(layer[1:])))
        report.append("  %-32s %s" % (net, wired if net in net_layers else "new" if net in created else ""))
    report.append("")
    report.append("layout nets of the cone sources, by function")
    listed = sorted((table for table in full_by_table if full_by_table[table]), key=lambda table: sorted(full_by_table[table]))
    for number, table in enumerate(listed):
        for net in sorted(full_by_table[table]):
            wired = " ".join(sorted(net_layers.get(net, set()), key=lambda layer: int(layer[1:])))
            report.append("  f%-3d %-32s %3d pins  %s" % (number + 1, net, len(pins_of(net)), wired))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:16]))


if __name__ == "__main__":
    main()
