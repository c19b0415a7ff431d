# ----------------------------------------------------------------------------
# liberty.py  Liberty reader and table lookup
# ----------------------------------------------------------------------------

import bisect
import gzip
import re

# Newlines are tokens too, because a simple attribute may end at one.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,\n]|[^\s(){}:;,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def get(self, attribute, default=None):
        return self.simple.get(attribute, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.name == name:
                return group
        return None


class LibertyError(Exception):
    pass


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return parse(text, path)


def parse(text, source="<text>"):
    text = COMMENT.sub(" ", text).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def expect(value):
        nonlocal position
        skip_lines()
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise LibertyError("%s: expected '%s' at token %d, found %s" % (source, value, position, found))
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                values.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(tokens):
                raise LibertyError("%s: group %s(%s) is not closed" % (source, group.kind, group.name))
            word = tokens[position]
            if word == "}":
                position += 1
                return
            if word == ";":
                position += 1
                continue
            position += 1
            skip_lines()
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                    words.append(unquote(tokens[position]))
                    position += 1
                group.simple[word] = " ".join(words)
                continue
            values = arguments()
            skip_lines()
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(word, values)
                body(child)
                group.groups.append(child)
            else:
                group.complex.setdefault(word, []).append(values)

    skip_lines()
    if position >= len(tokens):
        raise LibertyError("%s: the file is empty" % source)
    library = Group(tokens[position], [])
    position += 1
    library.args = arguments()
    expect("{")
    body(library)
    if library.kind != "library":
        raise LibertyError("%s: the file holds a %s group, not a library" % (source, library.kind))
    return library


# ============================================================================
# Units
# ============================================================================

def check_units(library, source):
    """Times in ps and capacitance in fF, or a message naming the unit."""
    time_unit = library.get("time_unit", "").lower()
    load = library.complex.get("capacitive_load_unit", [[]])[0]
    if time_unit != "1ps":
        return "%s: time unit %r, not 1ps" % (source, time_unit)
    if len(load) != 2 or float(load[0]) != 1.0 or load[1].lower() != "ff":
        return "%s: capacitive load unit %r, not 1 fF" % (source, load)
    return None


# ============================================================================
# Tables
# ============================================================================

def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def interpolate(axis, value):
    """Segment and weight for value on axis, extrapolating past the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    segment = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[segment], axis[segment + 1]
    return segment, segment + 1, (value - low) / (high - low)


def lookup(table, templates, point):
    """Value of a table at point, a dict from template variable to value."""
    rows = [numbers(row) for row in table.complex["values"][0]]
    template = table.name
    if template == "scalar":
        return rows[0][0]
    variables = []
    axes = []
    for index in (1, 2, 3):
        variable = templates[template].get("variable_%d" % index) if template in templates else None
        if variable is None:
            break
        axis = table.complex.get("index_%d" % index) or templates[template].complex.get("index_%d" % index)
        if not axis:
            raise LibertyError("table %s has no index_%d" % (template, index))
        if variable not in point:
            raise LibertyError("table %s needs a value for %s" % (template, variable))
        variables.append(variable)
        axes.append(numbers(axis[0][0]))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, weight = interpolate(axes[0], point[variables[0]])
        return values[low] + weight * (values[high] - values[low])
    if len(axes) == 2:
        row_low, row_high, row_weight = interpolate(axes[0], point[variables[0]])
        column_low, column_high, column_weight = interpolate(axes[1], point[variables[1]])

        def along(row):
            return rows[row][column_low] + column_weight * (rows[row][column_high] - rows[row][column_low])

        return along(row_low) + row_weight * (along(row_high) - along(row_low))
    raise LibertyError("table %s has %d variables" % (template, len(axes)))


def templates(library):
    return {group.name: group for group in library.children("lu_table_template")}


# ============================================================================
# Cells and pins
# ============================================================================

def cell_pins(cell):
    """Every pin of a cell by name, the bits of its buses included."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.name] = pin
    return pins
