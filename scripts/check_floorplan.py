#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets on the placed DEF
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

EDGES = {
    "north": ["smp_out_", "err_in_", "psum_out_", "csum_in_", "clk", "rst_n"],
    "south": ["smp_in_", "ring_", "scan_"],
    "west":  ["west_"],
    "east":  ["east_"],
}
PIN_LAYERS = {"north": "pin_layer_ns", "south": "pin_layer_ns", "west": "pin_layer_ew", "east": "pin_layer_ew"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
# Outline, rows, SRAM places, keep-outs and pins, which another level's
# settings may not change
FROZEN_SETTINGS = ["die_width", "die_height", "core_width", "core_height", "aspect_ratio", "site_name", "row_height",
                   "site_width", "sram_master", "sram_halo", "lane_count", "min_row_width", "pin_layer_ns",
                   "pin_layer_ew", "pin_tracks"]
OUTLINE_SETTINGS = ["die_width", "die_height", "core_width", "core_height"]


# ============================================================================
# Readers
# ============================================================================

def same_number(value, wanted):
    try:
        return abs(float(value) - wanted) < 1e-6
    except (TypeError, ValueError):
        return False


def read_settings(paths, outline=None):
    """Settings of the files in order, the last value of a name winning, and
    each frozen name that a later file changes. A derivative outline lets
    later files set the die and core to exactly its sizes, and to no other."""
    settings = {}
    changed = []
    for index, path in enumerate(paths):
        text = open(path).read()
        for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            value = value.strip("{}").split() if value.startswith("{") else value
            if index and outline and name in outline and same_number(value, outline[name]):
                settings[name] = value
                continue
            if index and name in FROZEN_SETTINGS and settings.get(name) != value:
                changed.append("%s %s in %s" % (name, value, path))
                continue
            settings[name] = value
    for name, wanted in sorted((outline or {}).items()):
        if not same_number(settings.get(name), wanted) and not any(item.startswith(name + " ") for item in changed):
            changed.append("%s %s against the outline's %.3f" % (name, settings.get(name), wanted))
    settings["platform_dir"] = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return settings, changed


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_inputs(paths):
    """Signal input pins of each macro."""
    inputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = []
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].append(pin)
    return inputs


def sections(text, names):
    found = {}
    for name in names:
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        found[name] = [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []
    return found


def unescape(name):
    return name.replace("\\", "")


def read_pins(items, units):
    pins = {}
    for item in items:
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match or "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        pins[unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }
    return pins


# A base layout is read for its outline and pins alone.
def read_def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return {"units": units, "die": die, "pins": read_pins(sections(text, ("PINS",))["PINS"], units)}


# A reference layout is read for some masters alone and without its nets,
# since a routed layout holds hundreds of thousands of fillers and wires.
def read_def(path, masters=None):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text, ("PINS", "COMPONENTS", "BLOCKAGES") + (() if masters else ("NETS",)))

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    components = {}
    for item in parts["COMPONENTS"]:
        if masters and item.split(None, 3)[2] not in masters:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }

    pins = read_pins(parts["PINS"], units)

    nets = {}
    for item in parts.get("NETS", []):
        match = re.match(r"- (\S+)", item)
        if not match:
            continue
        nets[unescape(match.group(1))] = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", item)]

    special = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special))
    blockages = sorted(" ".join(item.split()) for item in parts["BLOCKAGES"])
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "blockages": blockages}


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            ring = int(words[words.index("ring") + 1]) if "ring" in words else None
            chains.append({"number": int(words[1]), "scan_in": unescape(words[2]), "scan_out": unescape(words[3]),
                           "ring": ring, "flops": []})
        elif words:
            chains[-1]["flops"].append(unescape(words[0]))
    return chains


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


# A derivative outline has its own target, which the line sets beside the
# base's so that it cannot be read as the base's target met.
def check_utilization(report, layout, sizes, settings, base_target=None):
    x0, y0, x1, y1 = core_box(layout)
    area = 0.0
    for component in layout["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings["start_utilization"])
    note = ""
    if base_target is not None:
        note = " (the derivative outline's own target, not the %g%% that releases 1.0 to 1.4 hold)" % (100 * base_target)
    report.check(abs(utilization - target) <= 0.01,
                 "start utilization %.2f%% against %g%% +- 1 point%s" % (100 * utilization, 100 * target, note))


def check_outline(report, layout, settings, outline=None):
    sizes = outline or {name: float(settings[name]) for name in OUTLINE_SETTINGS}
    source = "the derivative outline" if outline else "the frozen"
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = sizes["die_width"], sizes["die_height"]
    report.check(abs(width - wanted[0]) < 1e-3 and abs(height - wanted[1]) < 1e-3,
                 "die %.3f x %.3f um against %s %.3f x %.3f um" % (width, height, source, wanted[0], wanted[1]))
    x0, y0, x1, y1 = core_box(layout)
    wanted = sizes["core_width"], sizes["core_height"]
    report.check(abs(x1 - x0 - wanted[0]) < 1e-3 and abs(y1 - y0 - wanted[1]) < 1e-3,
                 "core %.3f x %.3f um against %s %.3f x %.3f um" % (x1 - x0, y1 - y0, source, wanted[0], wanted[1]))
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["aspect_ratio"])
    report.check(abs(aspect - target) <= 0.005 * target, "die aspect %.4f against %.1f" % (aspect, target))
    x0, y0, x1, y1 = core_box(layout)
    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - target) <= 0.005 * target, "core aspect %.4f against %.1f" % (aspect, target))


def check_srams(report, layout, settings):
    master = settings["sram_master"]
    lanes = int(settings["lane_count"])
    halo = float(settings["sram_halo"])
    x0, y0, x1, y1 = core_box(layout)
    column = (x1 - x0) / lanes
    srams = {name: c for name, c in layout["components"].items() if c["master"] == master}
    report.check(len(srams) == lanes, "%d SRAMs of %s" % (len(srams), master))
    width, height = 16.72, 42.0
    order = []
    for name, sram in sorted(srams.items()):
        match = re.search(r"u_sram(\d+)", name)
        lane = int(match.group(1)) if match else -1
        orient = ORIENTATIONS.get(sram["orient"], sram["orient"])
        centre = sram["x"] + width / 2
        report.check(orient in ("R0", "MY"), "%s orientation %s" % (name, orient))
        # Pins are on the left edge in R0, on the right edge in MY: they must face the column's centre.
        facing_east = orient == "MY"
        column_centre = x0 + (lane + 0.5) * column
        faces = (centre < column_centre) == facing_east
        report.check(x0 + lane * column - 1e-3 <= centre <= x0 + (lane + 1) * column + 1e-3 and faces,
                     "%s stands in lane column %d with its pins toward the lane" % (name, lane))
        report.check(y1 - (sram["y"] + height) < 0.27, "%s is at the top of the core" % name)
        report.check(sram["halo"] is not None and min(sram["halo"]) >= halo - 1e-3,
                     "%s keep-out %s um" % (name, sram["halo"]))
        order.append((sram["x"], lane))
    report.check([lane for _, lane in sorted(order)] == list(range(lanes)), "lanes 0 to %d from west to east" % (lanes - 1))
    report.check(len(layout["blockages"]) >= lanes, "%d placement blockages around the SRAMs" % len(layout["blockages"]))
    least = float(settings["min_row_width"])
    short = [row for row in layout["rows"] if row[2] - row[0] < least - 1e-3]
    report.check(not short, "no row piece under %.0f um" % least)


def check_frozen(report, changed, paths, outline=None):
    resized = ""
    if outline:
        resized = " with the die and core set to %.3f x %.3f and %.3f x %.3f um" % tuple(
            outline[name] for name in OUTLINE_SETTINGS)
    report.check(not changed, "floorplan settings of %s kept by %s%s" % (paths[0], ", ".join(paths[1:]) or "none", resized)
                 + ("" if not changed else ": " + ", ".join(changed)))


def check_same_srams(report, layout, reference, settings, path):
    master = settings["sram_master"]

    def places(source):
        return {name: (c["x"], c["y"], c["orient"], c["halo"])
                for name, c in source["components"].items() if c["master"] == master}

    ours, theirs = places(layout), places(reference)
    moved = [name for name in sorted(set(ours) | set(theirs)) if ours.get(name) != theirs.get(name)]
    report.check(theirs and not moved, "%d SRAMs placed, oriented and kept out as in %s" % (len(theirs), path)
                 + ("" if not moved else ": " + ", ".join(moved)))
    report.check(layout["blockages"] == reference["blockages"], "placement blockages as in %s" % path)


def edge_of(pin, die):
    sides = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
             "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(sides, key=sides.get)


def check_pins(report, layout, settings, edge_pins):
    die = layout["die"]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            misplaced.append("%s unplaced" % name)
            continue
        wanted = [edge for edge, prefixes in EDGES.items() if any(name.startswith(p) for p in prefixes)]
        edge = edge_of(pin, die)
        if name in ("clk",):
            wanted = ["north"]
        if edge not in wanted[:1]:
            misplaced.append("%s on the %s edge" % (name, edge))
        if pin["layer"] != settings[PIN_LAYERS[edge]]:
            misplaced.append("%s on %s" % (name, pin["layer"]))
        if edge in ("east", "west") and pin["y"] > (die[1] + die[3]) / 2:
            misplaced.append("%s in the northern half" % name)
    report.check(not misplaced, "pin sides and layers" + ("" if not misplaced else ": " + ", ".join(misplaced[:8])))

    clk = layout["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    report.check(clk is not None and abs(clk["x"] - middle) <= 0.1, "clk at the centre of the north edge")

    uneven = []
    for bit in range(96):
        for west, east in (("west_in_data[%d]" % bit, "east_out_data[%d]" % bit),
                           ("west_out_data[%d]" % bit, "east_in_data[%d]" % bit)):
            if abs(layout["pins"][west]["y"] - layout["pins"][east]["y"]) > 1e-3:
                uneven.append("%s/%s" % (west, east))
    report.check(not uneven, "east and west pins in mirror order" + ("" if not uneven else ": " + ", ".join(uneven[:8])))

    listed = []
    with open(edge_pins) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            for name in (row["west"], row["east"]):
                if abs(layout["pins"][name]["y"] - float(row["y_um"])) > 1e-3:
                    listed.append(name)
    report.check(not listed, "edge pins as listed in %s" % edge_pins + ("" if not listed else ": " + ", ".join(listed[:8])))


def edge_orders(layout):
    """Pin names along each edge, north and south from west to east, east
    and west from south to north."""
    orders = {edge: [] for edge in EDGES}
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            continue
        edge = edge_of(pin, layout["die"])
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        orders[edge].append((along, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in orders.items()}


def check_pin_order(report, layout, base, path):
    ours, theirs = set(layout["pins"]), set(base["pins"])
    missing, added = sorted(theirs - ours), sorted(ours - theirs)
    report.check(not missing and not added, "%d ports as in %s" % (len(ours), path)
                 + ("" if not missing else ", missing " + ", ".join(missing[:8]))
                 + ("" if not added else ", added " + ", ".join(added[:8])))

    directions = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}
    base_orders = edge_orders(base)
    for edge, order in edge_orders(layout).items():
        wanted = base_orders[edge]
        first = next((index for index, (name, other) in enumerate(zip(order, wanted)) if name != other),
                     min(len(order), len(wanted)))
        same = order == wanted
        detail = ""
        if not same:
            detail = ": pin %d from the %s is %s where the base has %s" % (
                first + 1, directions[edge].split()[0], order[first] if first < len(order) else "none",
                wanted[first] if first < len(wanted) else "none")
        report.check(same, "%s pin order as in %s (%d pins, %s)%s" % (edge, path, len(order), directions[edge], detail))


def check_chains(report, layout, chains, settings):
    count = int(settings["scan_chains"])
    report.check(len(chains) == count, "%d scan chains" % len(chains))
    lengths = [len(chain["flops"]) for chain in chains]
    report.check(lengths and max(lengths) - min(lengths) <= 1, "chain lengths %d to %d" % (min(lengths), max(lengths)))

    scan_flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDF")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    report.check(set(chained) == scan_flops and len(chained) == len(scan_flops),
                 "every scan flop on exactly one chain (%d)" % len(scan_flops))
    synchronizers = [flop for flop in chained if re.search(" ".join(settings["sync_pattern"]), flop)]
    report.check(not synchronizers, "no synchronizer stage on a chain")

    # Follow each chain through the nets, lockup latches and buffers included.
    pin_net = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            pin_net[terminal] = net
    def reaches(net, source):
        """Whether net is source, or is driven from it through buffers or a lockup latch."""
        for _ in range(16):
            if net is None:
                return False
            if net == source:
                return True
            drivers = [inst for inst, pin in layout["nets"].get(net, []) if pin in ("Y", "Q")]
            if not drivers:
                return False
            net = pin_net.get((drivers[0], "A")) or pin_net.get((drivers[0], "D"))
        return False

    broken = []
    for index, chain in enumerate(chains):
        source = pin_net.get(("PIN", chain["scan_in"]))
        for flop in chain["flops"]:
            if source is None or not reaches(pin_net.get((flop, "SI")), source):
                broken.append("chain %d at %s" % (index, flop))
                break
            source = pin_net.get((flop, "QN"))
        if not reaches(pin_net.get(("PIN", chain["scan_out"])), source):
            broken.append("chain %d at %s" % (index, chain["scan_out"]))
    report.check(not broken, "chains stitched from scan_in to scan_out" + ("" if not broken else ": " + ", ".join(broken[:4])))


def check_ring_chains(report, chains, allowed):
    counts = {chain["number"]: chain["ring"] for chain in chains}
    if None in counts.values():
        report.check(False, "ring_clk flops by chain: the chain list has no ring column")
        return
    outside = ["chain %d (%d)" % (number, count) for number, count in sorted(counts.items())
               if count and number not in allowed]
    total = sum(counts.values())
    names = "chain %d" % allowed[0] if len(allowed) == 1 else "chains %s" % " and ".join(map(str, allowed))
    report.check(total > 0 and not outside, "%d ring_clk flops, all in %s" % (total, names)
                 + ("" if not outside else ": also " + ", ".join(outside)))


# ============================================================================
# Spare cells
# ============================================================================

SPARE = re.compile(r"^(spare_g\d\d)_(\w+)$")


def spare_plan(settings):
    """Expected cells of a group by part name, and the clusters as
    (name, clock) pairs."""
    cells = settings["spare_cells"]
    parts = {}
    for kind, master, count in zip(cells[0::3], cells[1::3], cells[2::3]):
        for index in range(int(count)):
            parts["%s_%d" % (kind, index)] = master
    parts["tie"] = settings["spare_tie"]
    clusters = settings["spare_clusters"]
    return parts, list(zip(clusters[0::3], clusters[1::3]))


def clock_source(net, layout, pin_net, driver_of):
    """Port at the root of a clock net and whether only buffers and
    inverters lie between."""
    plain = True
    for _ in range(64):
        ports = [pin for inst, pin in layout["nets"].get(net, []) if inst == "PIN"]
        if ports:
            return ports[0], plain
        driver = driver_of.get(net)
        if driver is None:
            return None, plain
        master = layout["components"][driver[0]]["master"]
        if not re.match(r"(BUF|INV)", master):
            plain = False
        net = pin_net.get((driver[0], "A")) or pin_net.get((driver[0], "CLK"))
    return None, plain


def legal_position(x, y, keepouts, core):
    """Where legalization puts a register that global placement left over a
    keep-out: the nearest edge of it inside the core."""
    for x0, y0, x1, y1 in keepouts:
        if x0 < x < x1 and y0 < y < y1:
            edges = [(x0, y), (x1, y), (x, y0), (x, y1)]
            edges = [(ex, ey) for ex, ey in edges if core[0] < ex < core[2] and core[1] < ey < core[3]]
            return min(edges, key=lambda edge: abs(edge[0] - x) + abs(edge[1] - y))
    return x, y


def check_spares(report, layout, chains, settings, sizes, inputs_of, spares_free):
    parts, clusters = spare_plan(settings)
    expected = int(settings["spare_grid_columns"]) * int(settings["spare_grid_rows"]) + len(clusters)
    groups = {}
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match and not name.endswith("_tie_lo"):
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    report.check(len(groups) == expected, "%d spare groups against %s x %s on the grid and %d beside clusters"
                 % (len(groups), settings["spare_grid_columns"], settings["spare_grid_rows"], len(clusters)))

    wrong = []
    by_type = {}
    for group, members in sorted(groups.items()):
        if set(members) != set(parts):
            wrong.append("%s holds %s" % (group, " ".join(sorted(members))))
            continue
        for part, name in members.items():
            master = layout["components"][name]["master"]
            by_type[master] = by_type.get(master, 0) + 1
            # Spare flops stay free for the tree builder, so repair may size
            # one up to x2 where its scan link runs far.
            allowed = {parts[part]}
            if part.startswith("flop"):
                allowed.add(parts[part].replace("x1_", "x2_"))
            if master not in allowed:
                wrong.append("%s is a %s" % (name, master))
    report.check(groups and not wrong, "every group holds its own cells: " + (", ".join(
        "%d %s" % (count, master.replace("_ASAP7_75t_L", "")) for master, count in sorted(by_type.items())) or "none")
        + ("" if not wrong else ": " + ", ".join(wrong[:4])))

    # Inputs on the group's tie net and outputs open; flops take SE and CLK.
    pin_net = {}
    pins_of = {}
    driver_of = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            pins_of.setdefault(inst, {})[pin] = net
            if pin in ("Y", "GCLK"):
                driver_of[net] = (inst, pin)
    # A spare is free, with every input on its group's tie net and its output
    # open, or used whole by an ECO, with no input left on the tie and its
    # output connected. Flops always keep their clock and scan enable.
    loose = []
    used = []
    for group, members in sorted(groups.items()):
        tie = group + "_tie_lo"
        if pin_net.get((members.get("tie"), "L")) != tie:
            loose.append("%s has no tie net" % group)
        for part, name in members.items():
            if part == "tie":
                continue
            pins = pins_of.get(name, {})
            master = layout["components"][name]["master"]
            if part.startswith("flop"):
                inputs, output = ["D"], "QN"
                if "SE" not in pins or "CLK" not in pins:
                    loose.append(name)
                    continue
            else:
                inputs, output = inputs_of.get(master, []), "Y"
            tied = [pin for pin in inputs if pins.get(pin) == tie]
            free = inputs and len(tied) == len(inputs) and (part.startswith("flop") or output not in pins)
            whole = not tied and all(pin in pins for pin in inputs) and output in pins
            if whole:
                used.append(name)
            elif not free:
                loose.append(name)
    report.check(not loose, "spares free (inputs on their group's tie net, outputs open) or used whole, %d used"
                 % len(used) + ("" if not loose else ": " + ", ".join(loose[:4])))
    if spares_free:
        report.check(not used, "no spare used in the base" + ("" if not used else ": " + ", ".join(used[:4])))

    # Flops beside a ring_clk cluster on ring_clk, all others on clk, and
    # none of them behind a clock gate
    ring_groups = ["spare_g%02d" % (expected - len(clusters) + index + 1)
                   for index, (name, clock) in enumerate(clusters) if clock == "ring_clk"]
    misclocked = []
    ring_flops = []
    for group, members in sorted(groups.items()):
        wanted = "ring_clk" if group in ring_groups else "clk"
        for part, name in members.items():
            if not part.startswith("flop"):
                continue
            port, plain = clock_source(pin_net.get((name, "CLK")), layout, pin_net, driver_of)
            if port != wanted or not plain:
                misclocked.append("%s on %s%s" % (name, port, "" if plain else " through a gate"))
            if wanted == "ring_clk":
                ring_flops.append(name)
    report.check(groups and not misclocked, "spare flops on ungated clocks, %d on ring_clk (%s)"
                 % (len(ring_flops), ", ".join(ring_groups)) + ("" if not misclocked else ": " + ", ".join(misclocked[:4])))

    # Ring spares in the ring_clk part of their chain, ahead of its lockup latch
    behind = []
    for flop in ring_flops:
        for chain in chains:
            if flop in chain["flops"] and (chain["ring"] is None or chain["flops"].index(flop) >= chain["ring"]):
                behind.append("%s in chain %d" % (flop, chain["number"]))
    placed = [flop for flop in ring_flops if any(flop in chain["flops"] for chain in chains)]
    report.check(ring_flops and len(placed) == len(ring_flops) and not behind,
                 "ring_clk spare flops at the head of their chains, ahead of the lockup latch"
                 + ("" if not behind else ": " + ", ".join(behind)))

    # Largest distance from a register to the centre of the nearest group
    def centre(name):
        component = layout["components"][name]
        width, height = sizes[component["master"]]
        return component["x"] + width / 2, component["y"] + height / 2

    centres = []
    for group, members in groups.items():
        points = [centre(name) for name in members.values()]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    keepouts = [tuple(float(v) / layout["units"] for v in re.findall(r"-?\d+", blockage)[:4]) for blockage in layout["blockages"]]
    core = core_box(layout)
    farthest, farthest_name = 0.0, None
    for name, component in layout["components"].items():
        if SPARE.match(name) or not re.match(r"(DFF|SDF)", component["master"]):
            continue
        x, y = legal_position(*centre(name), keepouts, core)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres) if centres else float("inf")
        if nearest > farthest:
            farthest, farthest_name = nearest, name
    reach = float(settings["spare_reach"])
    report.check(farthest <= reach, "largest register to spare group distance %.1f um (%s) against %g um"
                 % (farthest, farthest_name, reach))


def check_layers(report, layout, settings):
    signal = settings["signal_layers"]
    top = int(signal[1].lstrip("M"))
    report.check(signal[0] in ("M1", "M2") and top <= 7, "signal routing on %s to %s" % tuple(signal))
    high = [name for name, pin in layout["pins"].items() if pin["layer"] and int(pin["layer"].lstrip("M")) > 7]
    report.check(not high, "no signal pin above M7")
    report.check({"M8", "M9"} <= layout["special_layers"], "supply mesh on M8 and M9")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the placed layout against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF at the start of placement, for the utilization (default --def)")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True, nargs="+",
                        help="settings, then a level's overrides, which may not change the floorplan")
    parser.add_argument("--edge-pins", required=True)
    parser.add_argument("--macros-from", help="layout whose SRAM places, orientations and keep-outs must be repeated")
    parser.add_argument("--outline", type=float, nargs=4, metavar=("DIE_W", "DIE_H", "CORE_W", "CORE_H"),
                        help="die and core of a derivative outline (um), which the overrides may set and no other")
    parser.add_argument("--order-from", help="layout whose ports and pin order along every edge must be repeated")
    parser.add_argument("--ring-chains", type=int, nargs="+", help="the only chains that may hold ring_clk flops")
    parser.add_argument("--spares-free", action="store_true", help="no spare cell may be in use, as in a base layout")
    args = parser.parse_args()

    report = Report()
    try:
        outline = dict(zip(OUTLINE_SETTINGS, args.outline)) if args.outline else None
        settings, changed = read_settings(args.settings, outline)
        lefs = [os.path.join(settings["platform_dir"], "lef", name) for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]
        sizes = lef_sizes(lefs)
        layout = read_def(args.def_file)
        start = read_def(args.start_def) if args.start_def else layout
        if len(args.settings) > 1 or outline:
            check_frozen(report, changed, args.settings, outline)
        base_target = float(read_settings(args.settings[:1])[0]["start_utilization"]) if outline else None
        check_utilization(report, start, sizes, settings, base_target)
        check_outline(report, layout, settings, outline)
        check_srams(report, layout, settings)
        if args.macros_from:
            check_same_srams(report, layout, read_def(args.macros_from, [settings["sram_master"]]), settings, args.macros_from)
        check_pins(report, layout, settings, args.edge_pins)
        if args.order_from:
            check_pin_order(report, layout, read_def_pins(args.order_from), args.order_from)
        chains = read_chains(args.chains)
        check_chains(report, layout, chains, settings)
        if args.ring_chains:
            check_ring_chains(report, chains, args.ring_chains)
        if "spare_grid_columns" in settings:
            check_spares(report, layout, chains, settings, sizes, lef_inputs(lefs), args.spares_free)
        check_layers(report, layout, settings)
    except (OSError, KeyError, IndexError, ValueError, AttributeError, TypeError) as error:
        report.check(False, "check could not run: %r" % error)

    print("%s: %d failures" % ("FLOORPLAN FAIL" if report.failures else "FLOORPLAN PASS", len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
