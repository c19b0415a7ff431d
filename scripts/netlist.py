# ----------------------------------------------------------------------------
# netlist.py  Flat gate netlist and LEF cell reader
# ----------------------------------------------------------------------------

import os
import re

# ============================================================================
# LEF cells
# ============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.area = 0.0
        self.pins = {}
        self.clock_pins = set()

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def settings_lefs(settings_path):
    """Tech, cell and SRAM LEF files named in the layout settings."""
    text = open(settings_path).read()
    platform = re.search(r"^set\s+platform_dir\s+(\S+)", text, re.M).group(1)
    if "$::env(FLOW_HOME)" in platform:
        if "FLOW_HOME" not in os.environ:
            raise RuntimeError("FLOW_HOME is not set, so the LEF files of %s cannot be found" % settings_path)
        platform = platform.replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    names = re.findall(r"\$platform_dir/(\S+?\.lef)", text)
    return [os.path.join(platform, name) for name in names]


def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells[words[1]] = Cell(words[1])
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell.lef_class = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                cell.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cell.pins[pin] = words[1]
            elif words[:2] == ["USE", "CLOCK"] and pin:
                cell.clock_pins.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None
    return cells


# ============================================================================
# Netlist
# ============================================================================


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def plain(name):
    """Escaped and plain spellings of one name compare equal."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip(), re.S)
    if not match:
        return [plain(name) for name in declaration.split(",") if name.strip()]
    high, low = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    names = []
    for base in match.group(3).split(","):
        base = plain(base)
        names += ["%s[%d]" % (base, bit) for bit in range(low, high + step, step)]
    return names


def connection(text):
    """Nets of one pin connection, most significant first; None for a constant."""
    text = text.strip()
    parts = [part for part in text[1:-1].split(",")] if text.startswith("{") else [text]
    nets = []
    for part in parts:
        part = part.strip()
        nets.append(None if not part or re.match(r"\d*'[bhd]", part) else plain(part))
    return nets


CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_netlist(path):
    """The first module of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+\S+?\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError("%s: no module" % path)

    netlist = Netlist()
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            for port in expand(statement[len(keyword):]):
                netlist.ports[port] = keyword
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = statement[len(keyword):].split("=", 1)
            right_nets = connection(right)
            if right_nets[0] is not None:
                netlist.aliases[plain(left)] = right_nets[0]
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError("%s: cannot read statement %r" % (path, statement[:80]))
            master, instance, pins = match.groups()
            connections = {plain(pin): connection(net) for pin, net in CONNECTION.findall(pins)}
            netlist.instances[plain(instance)] = (master, connections)
    return netlist


def pin_nets(cell, connections):
    """(pin, net) pairs of an instance, with buses split into LEF bit pins."""
    pairs = []
    for pin, nets in connections.items():
        if len(nets) == 1 and pin in cell.pins:
            pairs.append((pin, nets[0]))
            continue
        width = len(nets)
        for index, net in enumerate(nets):
            pairs.append(("%s[%d]" % (pin, width - 1 - index), net))
    return pairs
