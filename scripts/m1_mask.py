#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# m1_mask.py  M1 mask of a metal-only ECO against its base
# ----------------------------------------------------------------------------

import argparse
import re
import sys

VIA_PATTERN = re.compile(r"^VIA(\d)(\d)")


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Cell sizes, pin shapes on M1 and the M1 rectangles of the vias from M1."""
    sizes, pins, vias = {}, {}, {}
    for path in paths:
        macro = via = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, via, pin = words[1], None, None
                pins.setdefault(macro, {})
            elif key == "VIA" and macro is None:
                via = words[1]
            elif key == "SIZE" and macro:
                sizes[macro] = (um(words[1]), um(words[3]))
            elif key == "PIN" and macro:
                pin = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer == "M1":
                box = tuple(um(value) for value in words[1:5])
                if via:
                    vias[via] = box
                elif macro and pin:
                    pins[macro].setdefault(pin, []).append(box)
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None
    return sizes, pins, vias


def um(text):
    return round(float(text) * 1000)


# ============================================================================
# DEF
# ============================================================================

def sections(path, names):
    """Statements of the named sections, each as one string up to its ';'."""
    found = {name: [] for name in names}
    current, buffer = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in names:
                current = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            found[current].append(" ".join(buffer))
            buffer = []
    return found


def placements(statements):
    cells = {}
    for text in statements:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
    return cells


def route_elements(text):
    """(layer, last point, via name) of every element of a routed net."""
    elements = []
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer, points, via, index = tokens[0], [], None, 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
                elements.append((layer, points[-1], "RECT"))
            elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("+", ";", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND"):
                break
            else:
                via = token
                index += 1
        if len(points) > 1:
            elements.append((layer, points[-1], "WIRE"))
        if via:
            elements.append((layer, points[-1], via))
    return elements


def m1_shapes(path, vias, errors):
    """Sorted list of the M1 rectangles that the nets' routing draws."""
    shapes = []
    found = sections(path, ["NETS"])
    for text in found["NETS"]:
        for layer, (x, y), kind in route_elements(text):
            via = VIA_PATTERN.match(kind)
            if via and via.group(1) == "1":
                if kind not in vias:
                    errors.append(f"{path}: via {kind} has no M1 shape in the LEF")
                    continue
                x1, y1, x2, y2 = vias[kind]
                shapes.append((x + x1, y + y1, x + x2, y + y2))
            elif layer == "M1":
                errors.append(f"{path}: an M1 {kind.lower()} at {x} {y} is not read by this check")
    return sorted(shapes)


# ============================================================================
# Cover
# ============================================================================

def placed_box(box, size, x, y, orient):
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    else:
        raise ValueError(f"orientation {orient} is not read by this check")
    return (corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y)


def covered(shape, boxes):
    """True when every 1 nm square of the shape lies in one of the boxes."""
    x1, y1, x2, y2 = shape
    for x in range(x1, x2):
        for y in range(y1, y2):
            if not any(bx1 <= x and x + 1 <= bx2 and by1 <= y and y + 1 <= by2 for bx1, by1, bx2, by2 in boxes):
                return False
    return True


def pin_boxes_near(shape, cells, sizes, pins, index):
    """M1 pin shapes of the cells whose rows hold the shape."""
    x1, y1, x2, y2 = shape
    boxes = []
    for name in index.get((x1 // 2000, y1 // 2000), []) + index.get((x2 // 2000, y2 // 2000), []):
        master, x, y, orient = cells[name]
        for pin_shapes in pins.get(master, {}).values():
            for box in pin_shapes:
                boxes.append(placed_box(box, sizes[master], x, y, orient))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Show that a metal-only ECO leaves the M1 mask of its base as it was.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the cell LEFs")
    args = parser.parse_args()

    sizes, pins, vias = read_lef(args.lef)
    errors = []
    base_shapes = m1_shapes(args.base, vias, errors)
    eco_shapes = m1_shapes(args.eco, vias, errors)
    base_cells = placements(sections(args.base, ["COMPONENTS"])["COMPONENTS"])
    eco_cells = placements(sections(args.eco, ["COMPONENTS"])["COMPONENTS"])
    if not base_cells or not base_shapes:
        errors.append("no placed cell or no M1 shape was read from the base")
    if base_cells != eco_cells:
        errors.append("the ECO's cells differ from the base's in name, master or place")
    special = [sections(path, ["SPECIALNETS"])["SPECIALNETS"] for path in (args.base, args.eco)]
    if special[0] != special[1]:
        errors.append("the supply nets' wiring differs")
    for name, (master, _, _, _) in base_cells.items():
        if master not in sizes:
            errors.append(f"cell {name}: master {master} is not in the LEFs")
            break

    # Cells by 2 um tiles of their place, for the pin shapes under a shape
    index = {}
    for name, (master, x, y, orient) in base_cells.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        for tile_x in range((x - 2000) // 2000, (x + width) // 2000 + 1):
            for tile_y in range((y - 2000) // 2000, (y + height) // 2000 + 1):
                index.setdefault((tile_x, tile_y), []).append(name)

    base_set, eco_set = set(base_shapes), set(eco_shapes)
    changed = [("new", shape) for shape in sorted(eco_set - base_set)] + [("gone", shape) for shape in sorted(base_set - eco_set)]
    outside = []
    for kind, shape in changed:
        if not covered(shape, pin_boxes_near(shape, base_cells, sizes, pins, index)):
            outside.append((kind, shape))

    print(f"M1 shapes of the routing: {len(base_shapes)} in the base, {len(eco_shapes)} in the ECO")
    print(f"M1 shapes new or gone: {len(changed)}, of which outside the cells' M1 pins: {len(outside)}")
    for kind, (x1, y1, x2, y2) in outside:
        print(f"fail  M1 shape {kind} at {x1 / 1000:.3f} {y1 / 1000:.3f} {x2 / 1000:.3f} {y2 / 1000:.3f} um, outside every pin")
    for error in errors:
        print(f"fail  {error}")
    if outside or errors:
        print("M1 MASK FAIL")
        return 1
    print("M1 MASK PASS: every M1 shape that the ECO adds or removes lies inside a cell's M1 pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
