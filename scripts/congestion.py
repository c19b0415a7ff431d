#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py  Congestion report, tile grid and picture of a route
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import textwrap

TILE = 4
# Demand against free tracks at the red end of the picture's scale
FULL = 1.0
LAYER_SETTING = re.compile(r"^\s*set\s+signal_layers\s+\{\s*M(\d+)\s+M(\d+)\s*\}")


class Refused(Exception):
    pass


def expected_layers(paths):
    low = high = None
    for path in paths:
        for line in open(path):
            match = LAYER_SETTING.match(line)
            if match:
                low, high = int(match.group(1)), int(match.group(2))
    if low is None:
        raise Refused("no signal_layers in %s" % " ".join(paths))
    return ["M%d" % level for level in range(low, high + 1)]


# ============================================================================
# Grid file
# ============================================================================

def read_grid(path, wanted_layers):
    route = {"router": {}, "lengths": {}, "srams": [], "ports": [], "first": [], "gcells": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if key == "gcell":
            route["gcells"].append(values)
        elif key == "first":
            route["first"].append((values[0], int(values[1]), int(values[2]), float(values[3])))
        elif key == "port":
            route["ports"].append((values[0], int(values[1]), int(values[2])))
        elif key == "sram":
            name, x0, y0, x1, y1, halo, edge = values
            route["srams"].append({"name": name, "box": [int(x0), int(y0), int(x1), int(y1)],
                                   "halo": int(halo), "pin_edge": edge})
        elif key == "router":
            route["router"][values[0]] = values[1:]
        elif key == "length":
            route["lengths"][values[0]] = float(values[1])
        elif key in ("die", "core"):
            route[key] = [int(value) for value in values]
        elif key in ("dbu", "lanes", "guides"):
            route[key] = int(values[0])
        elif key == "grid":
            route["grid"] = [int(value) for value in values]
        elif key == "nets":
            route["nets"] = [int(value) for value in values]
        elif key == "layers":
            route["layers"] = values
        else:
            route[key] = " ".join(values)

    missing = [layer for layer in wanted_layers if layer not in route.get("layers", [])]
    if missing:
        raise Refused("%s: no gcell figures for routing layer %s" % (path, ", ".join(missing)))
    layers = route["layers"]
    width = 6 + 3 * len(layers)
    columns, rows = route["grid"]
    if len(route["gcells"]) != columns * rows:
        raise Refused("%s: %d gcells, the grid has %d" % (path, len(route["gcells"]), columns * rows))

    # capacity, usage, crossings by layer; free tracks are what the router
    # may use after blockages and the held-back share
    cells = {}
    for values in route["gcells"]:
        if len(values) != width:
            raise Refused("%s: gcell %s %s has %d values, %d layers need %d"
                          % (path, values[0], values[1], len(values), len(layers), width))
        i, j = int(values[0]), int(values[1])
        box = [int(value) for value in values[2:6]]
        figures = {}
        for index, layer in enumerate(layers):
            capacity, usage, demand = (float(value) for value in values[6 + 3 * index:9 + 3 * index])
            figures[layer] = (capacity, usage, demand)
        cells[(i, j)] = (box, figures)
    route["cells"] = cells
    del route["gcells"]

    for layer in wanted_layers:
        if not any(figures[layer][0] > 0 for box, figures in cells.values()):
            raise Refused("%s: routing layer %s has no tracks" % (path, layer))
    if not route.get("guides") or sum(figures[layer][2] for box, figures in cells.values() for layer in layers) == 0:
        raise Refused("%s: the database has no global routes" % path)
    return route


# ============================================================================
# Figures
# ============================================================================

def layer_table(route):
    table = []
    for layer in route["layers"]:
        tracks = free = demand = overflow = over_cells = 0.0
        for box, figures in route["cells"].values():
            capacity, usage, crossings = figures[layer]
            tracks += capacity
            free += capacity - usage + crossings
            demand += crossings
            if usage > capacity:
                overflow += usage - capacity
                over_cells += 1
        early = [over for name, i, j, over in route["first"] if name == layer]
        table.append({"layer": layer, "tracks": tracks, "free": free, "demand": demand,
                      "overflow": overflow, "over_cells": over_cells,
                      "early": sum(early), "early_cells": len(early),
                      "length": route["lengths"].get(layer, 0.0)})
    return table


def tiles(route, groups):
    grid = {}
    for (i, j), (box, figures) in route["cells"].items():
        key = (i // TILE, j // TILE)
        tile = grid.setdefault(key, {"box": list(box), "demand": {}, "free": {}, "layers": {}})
        tile["box"] = [min(tile["box"][0], box[0]), min(tile["box"][1], box[1]),
                       max(tile["box"][2], box[2]), max(tile["box"][3], box[3])]
        for layer, (capacity, usage, crossings) in figures.items():
            free = capacity - usage + crossings
            demand, room = tile["layers"].get(layer, (0.0, 0.0))
            tile["layers"][layer] = (demand + crossings, room + free)
    for tile in grid.values():
        for group, members in groups.items():
            tile["demand"][group] = sum(tile["layers"][layer][0] for layer in members)
            tile["free"][group] = sum(tile["layers"][layer][1] for layer in members)
    return grid


def ratio(tile, group):
    free = tile["free"][group]
    return tile["demand"][group] / free if free >= 1 else 0.0


def worst_layer(tile, layers):
    def share(layer):
        demand, free = tile["layers"][layer]
        return demand / free if free >= 1 else 0.0
    layer = max(layers, key=share)
    return layer, share(layer)


# ============================================================================
# Places in words
# ============================================================================

def place(route, box):
    dbu = route["dbu"]
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    core = route["core"]
    srams = sorted(route["srams"], key=lambda sram: sram["box"][0])
    for index, sram in enumerate(srams):
        x0, y0, x1, y1 = sram["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over SRAM %d" % index
    for index, sram in enumerate(srams):
        x0, y0, x1, y1 = sram["box"]
        reach = sram["halo"] + 2 * dbu
        if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach:
            pin_side = (sram["pin_edge"] == "east" and x > x1) or (sram["pin_edge"] == "west" and x < x0)
            return "SRAM %d %s" % (index, "pin edge" if pin_side else "edge")
    words = []
    middle = len(srams) // 2
    if srams and y >= min(sram["box"][1] for sram in srams) and srams[middle - 1]["box"][2] < x < srams[middle]["box"][0]:
        words.append("north centre")
    else:
        column = (core[2] - core[0]) / float(route["lanes"])
        lane = min(route["lanes"] - 1, max(0, int((x - core[0]) // column)))
        if y < core[1] + 10 * dbu:
            band = "south"
        elif srams and y >= min(sram["box"][1] for sram in srams):
            band = "north"
        else:
            band = "middle"
        words.append("lane %d column, %s" % (lane, band))
    near = {}
    for name, px, py in route["ports"]:
        if abs(px - x) <= 4 * dbu and abs(py - y) <= 4 * dbu:
            bus = name.split("[")[0]
            near[bus] = near.get(bus, 0) + 1
    if near:
        words.append("by " + " and ".join(sorted(near, key=lambda bus: -near[bus])[:2]) + " pins")
    return ", ".join(words)


# ============================================================================
# Report
# ============================================================================

def write_report(path, route, table, grid, groups, count, limits):
    dbu = float(route["dbu"])
    lines = []
    columns, rows = route["grid"]
    gcell = (route["cells"][(1, 0)][0][0] - route["cells"][(0, 0)][0][0]) / dbu
    lines.append("Global route of %s (stage %s): %d nets on %d by %d gcells of %.2f um, %d guides"
                 % (route.get("database", "-"), route.get("stage", "-"), route["nets"][0], columns, rows,
                    gcell, route["guides"]))
    lines.append("")
    lines.append("Layers. Tracks are the grid's own, free tracks those left after blockages and the")
    lines.append("held-back share, demand the tracks that wires take across gcell edges. The early")
    lines.append("overflow is that of the same route cut before its congestion rounds.")
    lines.append("")
    lines.append("layer     tracks       free     demand   usage  overflow gcells   early gcells    wire um")
    total = {key: 0.0 for key in ("tracks", "free", "demand", "overflow", "over_cells", "early", "early_cells", "length")}
    for row in table:
        lines.append("%-5s %10d %10d %10d %6.1f%% %9d %6d %7d %6d %10.0f"
                     % (row["layer"], row["tracks"], row["free"], row["demand"], 100 * row["demand"] / max(1, row["free"]),
                        row["overflow"], row["over_cells"], row["early"], row["early_cells"], row["length"]))
        for key in total:
            total[key] += row[key]
    lines.append("%-5s %10d %10d %10d %6.1f%% %9d %6d %7d %6d %10.0f"
                 % ("all", total["tracks"], total["free"], total["demand"], 100 * total["demand"] / max(1, total["free"]),
                    total["overflow"], total["over_cells"], total["early"], total["early_cells"], total["length"]))
    lines.append("")

    router = route["router"]
    def given(key):
        return " ".join(router.get(key, ["-"]))
    area = router.get("tightest_box", ["-"])
    if len(area) == 4:
        corners = [float(value) for value in area]
        where = "(%g, %g) (%g, %g) um, %s," % tuple(corners + [place(route, [value * dbu for value in corners])])
    else:
        where = "-"
    text = ("Router's own figures. First routes: %s tracks on %s gcell edges, counted on both directions "
            "before the layers are chosen. Tightest area: %s at %s%% of what detailed routing fills with ease, "
            "and %s%% of the die above 100%%. Total wire with pin access: %s um."
            % (given("first_tracks"), given("first_edges"), where, given("tightest_percent"),
               given("above_full_percent"), given("total_wire_um")))
    lines += textwrap.wrap(text, 88)
    lines.append("")

    if route["first"]:
        lines.append("Early overflow, before the congestion rounds:")
        for layer, i, j, over in sorted(route["first"], key=lambda item: (-item[3], item[0], item[1], item[2])):
            box = route["cells"][(i, j)][0]
            lines.append("  %-3s %3d track%s at (%6.1f, %6.1f) um  %s"
                         % (layer, over, "" if over == 1 else "s", box[0] / dbu, box[1] / dbu, place(route, box)))
        lines.append("")

    names = list(groups)
    lines.append("Tightest tiles of %d by %d gcells, wire demand against free tracks over all layers and"
                 % (TILE, TILE))
    lines.append("over each group (%s):" % ", ".join("%s %s to %s" % (name, members[0], members[-1])
                                                     for name, members in groups.items()))
    lines.append("")
    lines.append("rank      x0      y0      x1      y1 um  %s   worst layer   place"
                 % " ".join("%6s" % name for name in names))
    ranked = sorted(grid.values(), key=lambda tile: -ratio(tile, "all"))
    for rank, tile in enumerate(ranked[:count], 1):
        box = [value / dbu for value in tile["box"]]
        layer, share = worst_layer(tile, route["layers"])
        lines.append("%4d  %6.2f  %6.2f  %6.2f  %6.2f     %s   %-3s %5.1f%%   %s"
                     % (rank, box[0], box[1], box[2], box[3],
                        " ".join("%5.1f%%" % (100 * ratio(tile, name)) for name in names),
                        layer, 100 * share, place(route, tile["box"])))
    lines.append("")
    for name in names:
        tightest = max(grid.values(), key=lambda tile: ratio(tile, name))
        box = [value / dbu for value in tightest["box"]]
        above = sum(1 for tile in grid.values() if ratio(tile, name) > 0.5)
        lines.append("Tightest tile on %-5s %5.1f%% at (%.2f, %.2f) um, %s; %d tiles above 50%%"
                     % (name, 100 * ratio(tightest, name), box[0], box[1], place(route, tightest["box"]), above))
    lines.append("")

    failures = judge(lines, table, grid, router, limits)
    open(path, "w").write("\n".join(lines) + "\n")
    return failures


def judge(lines, table, grid, router, limits):
    failures = []
    if limits.max_overflow is not None:
        for row in table:
            if row["overflow"] > limits.max_overflow:
                failures.append("overflow on %s %d tracks, at most %d" % (row["layer"], row["overflow"], limits.max_overflow))
    for name, limit in limits.max_tile:
        tightest = max(ratio(tile, name) for tile in grid.values()) if grid and name in next(iter(grid.values()))["free"] else None
        if tightest is None:
            failures.append("no group %s" % name)
        elif tightest > limit:
            failures.append("tightest tile on %s %.1f%%, at most %.1f%%" % (name, 100 * tightest, 100 * limit))
    if limits.max_router_tightest is not None:
        value = router.get("tightest_percent", ["-"])[0]
        if value == "-":
            failures.append("the router gave no tightest area")
        elif float(value) > limits.max_router_tightest:
            failures.append("router's tightest area %s%%, at most %g%%" % (value, limits.max_router_tightest))
    if limits.max_overflow is not None or limits.max_tile or limits.max_router_tightest is not None:
        for failure in failures:
            lines.append("FAIL  " + failure)
        lines.append("CONGESTION %s" % ("FAIL" if failures else "PASS"))
    return failures


# ============================================================================
# Tile grid and picture
# ============================================================================

def write_tiles(path, route, grid, groups):
    dbu = float(route["dbu"])
    names = list(groups)
    with open(path, "w") as handle:
        handle.write("# x0 y0 x1 y1 um, then demand and free tracks of %s\n" % ", ".join(names))
        for key in sorted(grid, key=lambda key: (key[1], key[0])):
            tile = grid[key]
            handle.write(" ".join("%.3f" % (value / dbu) for value in tile["box"]))
            for name in names:
                handle.write(" %d %d" % (tile["demand"][name], tile["free"][name]))
            handle.write("\n")


def colour(value):
    """Blue at 0, green at 40%, yellow at 70%, red at 100% and over."""
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 150, 70)), (0.7, (240, 220, 40)), (FULL, (220, 30, 30))]
    value = max(0.0, min(FULL, value))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(round(a + (b - a) * share)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_picture(path, route, grid, groups, title, scale):
    columns = max(key[0] for key in grid) + 1
    rows = max(key[1] for key in grid) + 1
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for (column, row), tile in grid.items():
        rgb = bytes(colour(max(ratio(tile, group) for group in groups)))
        for y in range((rows - 1 - row) * scale, (rows - row) * scale):
            start = (y * width + column * scale) * 3
            pixels[start:start + 3 * scale] = rgb * scale
    raw = os.path.splitext(path)[0] + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(pixels)

    # SRAM outlines, then a scale bar under the die
    die = route["die"]
    per_unit = width / float(die[2] - die[0])
    draw = []
    for sram in route["srams"]:
        x0, y0, x1, y1 = sram["box"]
        draw += ["-draw", "rectangle %d,%d %d,%d" % (round(x0 * per_unit), round(height - y1 * per_unit),
                                                     round(x1 * per_unit), round(height - y0 * per_unit))]
    bar = []
    for step in range(11):
        bar += ["-fill", "rgb(%d,%d,%d)" % colour(step / 10.0 * FULL),
                "-draw", "rectangle %d,%d %d,%d" % (10 + step * 30, height + 8, 40 + step * 30, height + 22)]
    command = ["convert", raw, "-background", "white", "-gravity", "north", "-extent", "%dx%d" % (width, height + 62),
               "-gravity", "northwest", "-fill", "none", "-stroke", "white", "-strokewidth", "2"] + draw + \
              ["-stroke", "none"] + bar + \
              ["-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "12",
               "-annotate", "+10+%d" % (height + 26), "0%",
               "-annotate", "+300+%d" % (height + 26), "100%",
               "-annotate", "+10+%d" % (height + 44), title,
               "-strip", path]
    subprocess.run(command, check=True)
    os.unlink(raw)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid", help="gcell file of flow/congestion.tcl")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, the level's last")
    parser.add_argument("--lower-top", default="M4", help="highest layer that the SRAMs block")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tiles", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--title", default="")
    parser.add_argument("--count", type=int, default=12)
    parser.add_argument("--scale", type=int, default=8, help="pixels a tile")
    parser.add_argument("--max-overflow", type=int)
    parser.add_argument("--max-tile", nargs=2, action="append", default=[], metavar=("GROUP", "PERCENT"))
    parser.add_argument("--max-router-tightest", type=float)
    args = parser.parse_args()
    args.max_tile = [(group, float(percent) / 100.0) for group, percent in args.max_tile]

    try:
        layers = expected_layers(args.settings)
        route = read_grid(args.grid, layers)
    except (Refused, OSError, ValueError, KeyError) as error:
        print("FAIL  %s" % error)
        print("CONGESTION FAIL")
        return 1

    top = int(args.lower_top[1:])
    groups = {"all": route["layers"],
              "lower": [layer for layer in route["layers"] if int(layer[1:]) <= top],
              "upper": [layer for layer in route["layers"] if int(layer[1:]) > top]}
    table = layer_table(route)
    grid = tiles(route, groups)
    failures = write_report(args.report, route, table, grid, groups, args.count, args)
    write_tiles(args.tiles, route, grid, groups)
    if args.picture:
        write_picture(args.picture, route, grid, ["lower", "upper"], args.title, args.scale)
    print(open(args.report).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
