#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py    routing congestion map from global route guides
# ------------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys

MACRO_PREFIX = "RM_IHPSG13"
ROTATED = {"E", "W", "FE", "FW"}

# Colour stops of the use ratio, red from 100% up
COLOURS = [
    (0.0, (0, 0, 96)),
    (0.4, (0, 176, 64)),
    (0.8, (255, 224, 0)),
    (1.0, (255, 0, 0)),
]
LEGEND_TOP = 1.25
LEGEND_TICKS = [0.0, 0.4, 0.8, 1.0]
WHITE = (255, 255, 255)
MAGENTA = (255, 0, 255)
HOT_SPOTS = 5


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path, what, empty_allowed=False):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{what} {path} can't be read ({error.strerror})")
    if not text.strip() and not empty_allowed:
        fail(f"{what} {path} is empty")
    return text.splitlines()


# ------------------------------------------------------------------------------
# Technology and SRAM views
# ------------------------------------------------------------------------------

def read_directions(path):
    """routing layers of the technology LEF in order, with their direction"""
    directions = {}
    layer = None
    routing = False
    for line in read_lines(path, "technology LEF"):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER":
            layer = fields[1]
            routing = False
        elif fields[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and fields[:1] == ["DIRECTION"] and len(fields) >= 2:
            directions[layer] = fields[1]
        elif fields[:2] == ["END", layer]:
            layer = None
    if not directions:
        fail(f"technology LEF {path} has no routing layer with a direction")
    return directions


def read_macros(paths):
    """size and obstructed layers of each SRAM"""
    macros = {}
    for path in paths:
        macro = None
        in_obstruction = False
        for line in read_lines(path, "SRAM LEF"):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "MACRO":
                macro = fields[1]
                macros[macro] = [None, set()]
            elif macro and fields[:1] == ["SIZE"]:
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    fail(f"SRAM LEF {path}: SIZE line not understood: {line.strip()!r}")
                macros[macro][0] = (float(match.group(1)), float(match.group(2)))
            elif macro and fields == ["OBS"]:
                in_obstruction = True
            elif in_obstruction and fields[:1] == ["LAYER"] and len(fields) > 1:
                macros[macro][1].add(fields[1])
            elif in_obstruction and fields == ["END"]:
                in_obstruction = False
    return {name: (size, layers) for name, (size, layers) in macros.items() if size}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

TRACKS_LINE = re.compile(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                         r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+(.+?)\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path, macro_views):
    units = None
    die = None
    tracks = {}
    macros = []
    statement = None
    in_components = False
    for line in read_lines(path, "DEF"):
        text = line.strip()
        if in_components:
            if text.startswith("END COMPONENTS"):
                break
            statement = text if text.startswith("-") else f"{statement} {text}"
            if not statement.endswith(";"):
                continue
            fields = statement.split()
            if len(fields) > 2 and fields[2].startswith(MACRO_PREFIX):
                match = COMPONENT.match(statement)
                if not match or match.group(3) not in ("FIXED", "PLACED"):
                    fail(f"DEF {path}: SRAM placement not understood: {statement!r}")
                name, master, _, x, y, orientation = match.groups()
                if master not in macro_views:
                    fail(f"DEF {path}: no LEF SIZE for {master} of {name}")
                (width, height), obstructed = macro_views[master]
                if orientation in ROTATED:
                    width, height = height, width
                macros.append((name, int(x), int(y), round(width * units), round(height * units), obstructed))
        elif text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", text)]
            xs, ys = points[0::2], points[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif text.startswith("TRACKS"):
            match = TRACKS_LINE.match(text)
            if not match:
                fail(f"DEF {path}: TRACKS line not understood: {text!r}")
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                tracks[(layer, axis)] = (int(start), int(count), int(step))
        elif text.startswith("COMPONENTS"):
            if units is None:
                fail(f"DEF {path} has no UNITS ahead of its COMPONENTS")
            in_components = True
    if units is None or die is None:
        fail(f"DEF {path} has no UNITS or DIEAREA")
    if not tracks:
        fail(f"DEF {path} has no TRACKS")
    return units, die, tracks, macros


# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------

def read_guides(path, known_layers):
    nets = []
    name = None
    rectangles = None
    for number, line in enumerate(read_lines(path, "guide file"), start=1):
        fields = line.split()
        if not fields:
            continue
        if rectangles is None:
            if name is None and len(fields) == 1 and fields[0] not in ("(", ")"):
                name = fields[0]
            elif name is not None and fields == ["("]:
                rectangles = []
            else:
                fail(f"guide file {path} line {number} not understood: {line!r}")
        elif fields == [")"]:
            nets.append((name, rectangles))
            name = None
            rectangles = None
        elif len(fields) == 5:
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                fail(f"guide file {path} line {number} not understood: {line!r}")
            if fields[4] not in known_layers:
                fail(f"guide file {path} line {number}: unknown layer {fields[4]}")
            if x1 <= x0 or y1 <= y0:
                fail(f"guide file {path} line {number}: empty rectangle")
            rectangles.append((fields[4], x0, y0, x1, y1))
        else:
            fail(f"guide file {path} line {number} not understood: {line!r}")
    if name is not None:
        fail(f"guide file {path} ends inside net {name}")
    if not nets:
        fail(f"guide file {path} has no nets")
    return nets


def gcell_size(nets, low, high, axis):
    """common step of the guide edges along one axis, die edges left out"""
    step = 0
    for _, rectangles in nets:
        for rectangle in rectangles:
            for value in (rectangle[1 + axis], rectangle[3 + axis]):
                if low < value < high:
                    step = math.gcd(step, value - low)
    if step == 0:
        fail("guide edges give no gcell size")
    return step


def read_grid(path, units, die):
    """the router's own grid, for a check of the one derived here"""
    grid = {}
    for line in read_lines(path, "gcell grid"):
        fields = line.split()
        try:
            grid[fields[0]] = [int(value) for value in fields[1:]]
        except (IndexError, ValueError):
            fail(f"gcell grid {path}: line not understood: {line!r}")
    if sorted(grid) != ["die", "gcells_x", "gcells_y", "units"]:
        fail(f"gcell grid {path} needs the lines units, die, gcells_x and gcells_y")
    if grid["units"] != [units] or tuple(grid["die"]) != die:
        fail(f"gcell grid {path}: units or die differ from the DEF's")
    return grid["gcells_x"], grid["gcells_y"]


# ------------------------------------------------------------------------------
# Congestion report
# ------------------------------------------------------------------------------

BBOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$")


def read_report(path):
    entries = []
    for number, line in enumerate(read_lines(path, "congestion report", empty_allowed=True), start=1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            entries.append({"type": text.split(":", 1)[1].strip(), "line": number})
        elif entries and text.startswith("srcs:"):
            continue
        elif entries and text.startswith("comment:"):
            entries[-1]["comment"] = text.split(":", 1)[1].strip()
        elif entries and BBOX.match(text):
            entries[-1]["bbox"] = tuple(float(value) for value in BBOX.match(text).groups()[:4])
        else:
            fail(f"congestion report {path} line {number} not understood: {line!r}")
    for entry in entries:
        if "bbox" not in entry:
            fail(f"congestion report {path} line {entry['line']}: violation without bbox")
    return entries


# ------------------------------------------------------------------------------
# Grid arithmetic
# ------------------------------------------------------------------------------

def index_of(value, edges):
    low, high = 0, len(edges) - 2
    while low < high:
        middle = (low + high + 1) // 2
        if edges[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


def tracks_between(track, low, high):
    start, count, step = track
    first = min(max(-(-(low - start) // step), 0), count)
    last = min(max(-(-(high - start) // step), 0), count)
    return last - first


def colour(ratio):
    if ratio >= COLOURS[-1][0]:
        return COLOURS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if ratio < high:
            share = max(ratio - low, 0.0) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(width * height * 3)

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(x0, 0), min(x1, self.width)
        row = bytes(rgb) * max(x1 - x0, 0)
        for y in range(max(y0, 0), min(y1, self.height)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, rgb, thickness):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def write(self, path):
        with open(path, "wb") as handle:
            handle.write(b"P6\n%d %d\n255\n" % (self.width, self.height))
            handle.write(self.pixels)


def draw(path, width, worst, edges_x, edges_y, macros, reported, gcell_um):
    columns, rows = len(edges_x) - 1, len(edges_y) - 1
    scale = max(1, -(-width // columns))
    map_height = rows * scale
    bar_top = map_height + 4 * scale
    bar_bottom = bar_top + 5 * scale
    picture = Picture(columns * scale, bar_bottom + 2 * scale)

    def pixel(value, edges, flip):
        index = index_of(value, edges)
        position = (index + (value - edges[index]) / (edges[index + 1] - edges[index])) * scale
        return round(map_height - position) if flip else round(position)

    for row in range(rows):
        for column in range(columns):
            y = (rows - 1 - row) * scale
            picture.fill(column * scale, y, (column + 1) * scale, y + scale,
                         colour(worst[row * columns + column]))

    # SRAM outlines
    for _, x, y, macro_width, macro_height, _ in macros:
        picture.frame(pixel(x, edges_x, False), pixel(y + macro_height, edges_y, True),
                      pixel(x + macro_width, edges_x, False), pixel(y, edges_y, True), WHITE, 2)

    # Rings around the router's congested gcells, which are too small to see alone
    for column, row in reported:
        y = (rows - 1 - row) * scale
        picture.frame((column - 3) * scale, y - 3 * scale, (column + 4) * scale, y + 4 * scale,
                      MAGENTA, 2)

    # Colour bar and ticks
    for x in range(picture.width):
        picture.fill(x, bar_top, x + 1, bar_bottom, colour(x / picture.width * LEGEND_TOP))
    for tick in LEGEND_TICKS[1:]:
        x = round(tick / LEGEND_TOP * picture.width)
        picture.fill(x - 1, bar_top - scale, x + 1, bar_bottom + 2 * scale, WHITE)

    ppm = os.path.splitext(path)[0] + ".ppm"
    picture.write(ppm)

    # Labels are set by ImageMagick at the final width
    command = ["convert", ppm, "-resize", f"{width}x", "-background", "black", "-gravity", "SouthWest",
               "-splice", "0x36", "-fill", "white", "-font", "DejaVu-Sans", "-pointsize", "12"]
    for tick in LEGEND_TICKS:
        x = round(tick / LEGEND_TOP * width)
        command += ["-annotate", f"+{max(x - 12, 2)}+20", f"{tick * 100:.0f}%"]
    command += ["-annotate", f"+{width - 40}+20", f"{LEGEND_TOP * 100:.0f}%",
                "-annotate", "+2+3",
                f"worst layer use per {gcell_um} gcell (nets over adjusted tracks)   "
                "white: SRAMs   magenta: router overflow",
                "-quality", "85", path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert failed on {ppm}: {result.stderr.strip()}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def parse_adjustments(values):
    adjustments = {}
    for value in values:
        layer, _, share = value.partition("=")
        try:
            adjustments[layer] = float(share)
        except ValueError:
            fail(f"adjustment {value!r} is not LAYER=SHARE")
        if not 0.0 <= adjustments[layer] < 1.0:
            fail(f"adjustment {value!r} is outside 0 to 1")
    return adjustments


def main():
    parser = argparse.ArgumentParser(description="Draw a congestion map from global route guides.")
    parser.add_argument("guides", help="route guide file of the global route")
    parser.add_argument("def_file", metavar="def", help="DEF of the routed stage's input")
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="SRAM LEF, repeated")
    parser.add_argument("--adjust", action="append", required=True, help="LAYER=SHARE, repeated")
    parser.add_argument("--grid", help="the router's die and gcell grid, checked against the guides")
    parser.add_argument("--image", required=True, help="JPEG or PNG to write")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    adjustments = parse_adjustments(args.adjust)
    directions = read_directions(args.tech_lef)
    layers = [layer for layer in directions if layer in adjustments]
    if len(layers) != len(adjustments):
        fail(f"adjusted layers {sorted(set(adjustments) - set(layers))} are no routing layers of {args.tech_lef}")
    # Guides on the layers below the routing layers are pin access and are not counted
    order = list(directions)
    pin_layers = order[:order.index(layers[0])]

    units, die, tracks, macros = read_def(args.def_file, read_macros(args.macro_lef))
    nets = read_guides(args.guides, set(layers) | set(pin_layers))
    reported_entries = read_report(args.report)

    # Gcell grid, the last gcell of each axis reaching the die edge
    size_x = gcell_size(nets, die[0], die[2], 0)
    size_y = gcell_size(nets, die[1], die[3], 1)
    edges_x = list(range(die[0], die[2] - size_x + 1, size_x)) + [die[2]]
    edges_y = list(range(die[1], die[3] - size_y + 1, size_y)) + [die[3]]
    if args.grid:
        grid_x, grid_y = read_grid(args.grid, units, die)
        if grid_x != edges_x[:-1] or grid_y != edges_y[:-1]:
            fail(f"gcells of {size_x} x {size_y} from the guides differ from the router's grid in {args.grid}")
    columns, rows = len(edges_x) - 1, len(edges_y) - 1

    # Capacity per layer, by column or row
    capacity = {}
    for layer in layers:
        vertical = directions[layer] == "VERTICAL"
        track = tracks.get((layer, "X" if vertical else "Y"))
        if track is None:
            fail(f"DEF {args.def_file} has no {'X' if vertical else 'Y'} tracks on {layer}")
        edges = edges_x if vertical else edges_y
        capacity[layer] = [tracks_between(track, low, high) * (1.0 - adjustments[layer])
                           for low, high in zip(edges, edges[1:])]
        if min(capacity[layer]) <= 0:
            fail(f"{layer} has a gcell without tracks")

    # Nets per gcell edge and layer. The router's demand is the count of nets
    # that cross each gcell edge in the layer's direction, so a guide of a
    # single gcell (pin access or via landing) adds nothing.
    demand = {layer: [0] * (columns * rows) for layer in layers}
    landing_guides = 0
    for name, rectangles in nets:
        crossed = {layer: set() for layer in layers}
        for layer, x0, y0, x1, y1 in rectangles:
            if layer in pin_layers:
                landing_guides += 1
                continue
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                fail(f"guide {x0} {y0} {x1} {y1} {layer} of {name} lies outside the die")
            first_column, last_column = index_of(x0, edges_x), index_of(x1 - 1, edges_x)
            first_row, last_row = index_of(y0, edges_y), index_of(y1 - 1, edges_y)
            if first_column == last_column and first_row == last_row:
                landing_guides += 1
            elif directions[layer] == "VERTICAL" and first_column == last_column:
                crossed[layer].update(row * columns + first_column for row in range(first_row, last_row))
            elif directions[layer] == "HORIZONTAL" and first_row == last_row:
                crossed[layer].update(range(first_row * columns + first_column, first_row * columns + last_column))
            else:
                fail(f"guide {x0} {y0} {x1} {y1} {layer} of {name} runs across the layer's direction")
        for layer, edges in crossed.items():
            layer_demand = demand[layer]
            for edge in edges:
                layer_demand[edge] += 1
    if not any(any(values) for values in demand.values()):
        fail(f"guide file {args.guides} has no wire on {', '.join(layers)}")

    # Use of a gcell is that of its fuller edge in the layer's direction
    ratios = {}
    for layer in layers:
        layer_demand, layer_capacity = demand[layer], capacity[layer]
        if directions[layer] == "VERTICAL":
            step = columns
            ratios[layer] = [max(layer_demand[cell], layer_demand[cell - step] if cell >= step else 0)
                             / layer_capacity[cell % columns] for cell in range(columns * rows)]
        else:
            ratios[layer] = [max(layer_demand[cell], layer_demand[cell - 1] if cell % columns else 0)
                             / layer_capacity[cell // columns] for cell in range(columns * rows)]
    worst = [max(ratios[layer][cell] for layer in layers) for cell in range(columns * rows)]

    # Gcells that an SRAM takes from each layer
    blocked = {layer: set() for layer in layers}
    for row in range(rows):
        y = (edges_y[row] + edges_y[row + 1]) // 2
        for column in range(columns):
            x = (edges_x[column] + edges_x[column + 1]) // 2
            for _, left, bottom, width, height, obstructed in macros:
                if left <= x < left + width and bottom <= y < bottom + height:
                    for layer in obstructed & set(layers):
                        blocked[layer].add(row * columns + column)

    # Gcells of the router's report
    reported = set()
    for entry in reported_entries:
        x0, y0, x1, y1 = (round(value * units) for value in entry["bbox"])
        for row in range(index_of(y0, edges_y), index_of(y1 - 1, edges_y) + 1):
            for column in range(index_of(x0, edges_x), index_of(x1 - 1, edges_x) + 1):
                reported.add((column, row))

    # Summary
    def um(value):
        return value / units

    def place(cell):
        column, row = cell % columns, cell // columns
        return (f"({um(edges_x[column]):.1f}, {um(edges_y[row]):.1f}) "
                f"({um(edges_x[column + 1]):.1f}, {um(edges_y[row + 1]):.1f}) um")

    def share(values, limit, skipped):
        cells = [cell for cell in range(columns * rows) if cell not in skipped]
        above = sum(1 for cell in cells if values[cell] > limit)
        return f"{above:>6} {100.0 * above / len(cells):6.2f}%"

    gcell_um = f"{um(size_x):g} x {um(size_y):g} um"
    print(f"Congestion map of {args.guides}")
    print()
    print(f"  {'gcell size':<16} {gcell_um} (from the guide edges), {columns} x {rows} gcells")
    print(f"  {'nets':<16} {len(nets)}")
    print(f"  {'SRAMs':<16} {len(macros)}")
    print(f"  {'landing guides':<16} {landing_guides}, not counted")
    print()
    print("Demand is the count of nets that cross each gcell edge in the layer's direction,")
    print("and capacity is the tracks across the edge less the layer's adjustment. A gcell")
    print("takes the use of its fuller edge. Gcells inside an SRAM are left out of a layer")
    print("that the SRAM obstructs.")
    print()
    print(f"  {'layer':<8} {'direction':<10} {'pitch_um':>8} {'tracks':>6} {'adjust':>6} {'demand':>7}"
          f" {'mean_use':>8} {'gcells above 80%':>16} {'gcells above 100%':>17}")
    for layer in layers:
        vertical = directions[layer] == "VERTICAL"
        track = tracks[(layer, "X" if vertical else "Y")]
        edges = edges_x if vertical else edges_y
        per_gcell = [tracks_between(track, low, high) for low, high in zip(edges, edges[1:])]
        nominal = max(set(per_gcell), key=per_gcell.count)
        open_edges = [cell for cell in range(columns * rows) if cell not in blocked[layer]
                      and (cell // columns < rows - 1 if vertical else cell % columns < columns - 1)]
        open_capacity = sum(capacity[layer][cell % columns if vertical else cell // columns] for cell in open_edges)
        mean = 100.0 * sum(demand[layer][cell] for cell in open_edges) / open_capacity
        print(f"  {layer:<8} {directions[layer].lower():<10} {um(track[2]):>8.2f} {nominal:>6}"
              f" {adjustments[layer]:>6.2f} {sum(demand[layer]):>7} {mean:>7.2f}%"
              f" {share(ratios[layer], 0.8, blocked[layer]):>16} {share(ratios[layer], 1.0, blocked[layer]):>17}")
    print(f"  {'worst':<8} {'':<10} {'':>8} {'':>6} {'':>6} {'':>7} {'':>8}"
          f" {share(worst, 0.8, set()):>16} {share(worst, 1.0, set()):>17}")
    print()

    # Fullest window of the size of the router's tightest area
    window = 4
    fullest = max((sum(worst[(row + down) * columns + column + across]
                       for down in range(window) for across in range(window)), column, row)
                  for row in range(rows - window + 1) for column in range(columns - window + 1))
    total, column, row = fullest
    print(f"Fullest {window} x {window} gcell window: ({um(edges_x[column]):.1f}, {um(edges_y[row]):.1f})"
          f" ({um(edges_x[column + window]):.1f}, {um(edges_y[row + window]):.1f}) um,"
          f" mean use {100.0 * total / window ** 2:.1f}%")
    print()

    print("Hottest gcells:")
    print()
    hottest = sorted(range(columns * rows), key=lambda cell: -worst[cell])[:HOT_SPOTS]
    for cell in hottest:
        layer = max(layers, key=lambda name: ratios[name][cell])
        vertical = directions[layer] == "VERTICAL"
        tracks_here = capacity[layer][cell % columns if vertical else cell // columns]
        nets_here = round(ratios[layer][cell] * tracks_here)
        print(f"  {place(cell):<36} {layer:<7} {nets_here:>3} nets on {tracks_here:5.2f} tracks"
              f" {100.0 * worst[cell]:6.1f}%")
    print()

    if reported_entries:
        print(f"Router overflow ({len(reported_entries)} gcell edges in {args.report}):")
        print()
        for entry in reported_entries:
            x0, y0, x1, y1 = entry["bbox"]
            print(f"  ({x0:.1f}, {y0:.1f}) ({x1:.1f}, {y1:.1f}) um  {entry['type']:<22}"
                  f" {entry.get('comment', '')}")
    else:
        print(f"Router overflow: none reported in {args.report}")
    print()

    draw(args.image, args.width, worst, edges_x, edges_y, macros, reported, gcell_um)
    print(f"Picture: {args.image}")


if __name__ == "__main__":
    main()
