#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_tree_compare.py    clock trees of two routed builds compared
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

CLOCK_PORTS = ["core_clk", "conv_clk"]
REGIONS = ["channel_a", "channel_b", "centre", "east", "south"]
REGISTER_CELL = re.compile(r"sg13g2_s?df|sg13g2_dl[lh]")
PASS_CELL = re.compile(r"sg13g2_(buf|inv)_(\d+)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_PROPERTIES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROLES = ["trunk", "pad", "tree", "gate"]


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def open_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{what} {path} can't be read ({error.strerror})")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

Macro = collections.namedtuple("Macro", "width height block outputs")


def read_lefs(paths):
    macros = {}
    for path in paths:
        found = 0
        name = pin = None
        width = height = 0.0
        block = False
        outputs = set()
        with open_text(path, "LEF") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name, pin, width, height, block, outputs = words[1], None, 0.0, 0.0, False, set()
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    width, height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs.add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    if width <= 0 or height <= 0:
                        raise InputError(f"LEF {path} gives macro {name} no SIZE")
                    macros[name] = Macro(width, height, block, frozenset(outputs))
                    found += 1
                    name = None
        if found == 0:
            raise InputError(f"LEF {path} holds no macro")
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

Component = collections.namedtuple("Component", "cell x y orientation")


class Net:
    __slots__ = ("name", "pins", "segments", "rule")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.segments = []
        self.rule = None


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}


COMPONENT_LINE = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE \w+)?"
    r"(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)| \+ UNPLACED)?"
    r"(?: \+ HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+)?(?: \+ WEIGHT \d+)? ;$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, macros):
    design = Design(path)
    sections = set()
    section = None
    declared = {}
    net = None
    routing = False
    with open_text(path, "DEF") as source:
        for number, raw in enumerate(source, start=1):
            line = raw.strip()
            if not line:
                continue
            words = line.split()

            # Section boundaries
            if section is None:
                try:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        design.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        design.die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                        section = words[0]
                        declared[section] = int(words[1])
                        sections.add(section)
                    elif words[0] == "END" and words[1:] == ["DESIGN"]:
                        sections.add("END DESIGN")
                except (ValueError, IndexError):
                    raise InputError(f"DEF {path} line {number}: unparsed line: {line[:160]}")
                continue
            if words[0] == "END" and words[1:] == [section]:
                if net is not None:
                    raise InputError(f"DEF {path} line {number}: net {net.name} has no closing ';'")
                counted = len(design.components) if section == "COMPONENTS" else len(design.nets)
                if counted != declared[section]:
                    raise InputError(f"DEF {path}: {section} declares {declared[section]} entries and holds {counted}")
                sections.add(f"END {section}")
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                match = COMPONENT_LINE.match(line)
                if not match:
                    raise InputError(f"DEF {path} line {number}: unparsed component line: {line[:160]}")
                name, cell, x, y, orientation = match.groups()
                if cell not in macros:
                    raise InputError(f"DEF {path} line {number}: cell {cell} of {name} is in no LEF given")
                if orientation is not None and orientation not in ORIENTATIONS:
                    raise InputError(f"DEF {path} line {number}: unparsed component line: {line[:160]}")
                design.components[unescape(name)] = Component(
                    cell, None if x is None else int(x), None if y is None else int(y), orientation)
                continue

            # Nets
            try:
                if words[0] == "-":
                    if net is not None:
                        raise ValueError("a new net starts before the last one ended")
                    net = Net(unescape(words[1]))
                    done = parse_net_words(net, words, 2, False)
                    routing = starts_route(words)
                elif net is None:
                    raise ValueError("no net is open")
                elif words[0] == "NEW" and routing:
                    done = parse_route(net, words, 1)
                else:
                    done = parse_net_words(net, words, 0, routing)
                    routing = routing or starts_route(words)
            except (ValueError, IndexError) as error:
                raise InputError(f"DEF {path} line {number}: unparsed net line ({error}): {line[:160]}")
            if done:
                design.nets[net.name] = net
                for pin in net.pins:
                    design.pin_net[pin] = net.name
                net = None

    if section is not None:
        raise InputError(f"DEF {path} ends inside its {section} section")
    for required in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS", "END DESIGN"):
        if required not in sections:
            raise InputError(f"DEF {path} has no {required} section line")
    if design.dbu is None or design.die is None:
        raise InputError(f"DEF {path} has no UNITS or DIEAREA line")
    for net in design.nets.values():
        for inst, _ in net.pins:
            if inst != "PIN" and inst not in design.components:
                raise InputError(f"DEF {path}: net {net.name} connects {inst}, which is no component")
    return design


def starts_route(words):
    return any(word == "+" and following in ROUTE_STARTS for word, following in zip(words, words[1:]))


# Connections and properties of a net, and routing that starts on the same
# line. Both parsers return True once the net's closing ';' is read.
def parse_net_words(net, words, index, routing):
    while index < len(words):
        word = words[index]
        if word == ";":
            if index != len(words) - 1:
                raise ValueError("text after ';'")
            return True
        if word == "(":
            if routing:
                raise ValueError("a connection after the routing")
            close = words.index(")", index)
            inst, pin = words[index + 1], words[index + 2]
            if close - index not in (3, 5):
                raise ValueError("a connection that is not ( instance pin )")
            net.pins.append((unescape(inst), pin))
            index = close + 1
        elif word == "+":
            keyword = words[index + 1]
            if keyword in ROUTE_STARTS:
                return parse_route(net, words, index + 2)
            if keyword == "PROPERTY":
                index += 4
            elif keyword in NET_PROPERTIES:
                if keyword == "NONDEFAULTRULE":
                    net.rule = words[index + 2]
                index += 3
            else:
                raise ValueError(f"unknown net keyword {keyword}")
        else:
            raise ValueError(f"unexpected word {word}")
    return False


VIA_NAME = re.compile(r"[A-Za-z_][\w.\-\[\]]*$")


def parse_route(net, words, index):
    layer = words[index]
    index += 1
    if index < len(words) and words[index] in ("TAPER", "STYLE", "TAPERRULE"):
        index += 1 if words[index] == "TAPER" else 2
    point = None
    after_via = False
    while index < len(words):
        word = words[index]
        if word == ";":
            if index != len(words) - 1:
                raise ValueError("text after ';'")
            return True
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError("a point that is not ( x y [extension] )")
            if point is None and "*" in values[:2]:
                raise ValueError("a first point with '*'")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                if after_via:
                    raise ValueError("a path that goes on past a via, whose layer this script does not follow")
                if x != point[0] and y != point[1]:
                    raise ValueError("a diagonal wire")
                net.segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            corners = words[index + 2:index + 6]
            if words[index + 1] != "(" or words[index + 6] != ")" or not all(
                    re.fullmatch(r"-?\d+", value) for value in corners):
                raise ValueError("a RECT that is not RECT ( dx1 dy1 dx2 dy2 )")
            index += 7
        elif word == "VIRTUAL":
            index += 5
        elif word == "MASK":
            index += 2
        elif word == "+":
            raise ValueError("a net keyword after routing on the same line")
        elif VIA_NAME.match(word):
            if point is None:
                raise ValueError(f"via {word} before any point")
            after_via = True
            index += 1
        else:
            raise ValueError(f"unexpected word {word}")
    return False


# ------------------------------------------------------------------------------
# Floorplan regions
# ------------------------------------------------------------------------------

def placed_box(design, macros, name):
    component = design.components[name]
    if component.x is None:
        raise InputError(f"DEF {design.path}: {name} is not placed")
    macro = macros[component.cell]
    width, height = macro.width * design.dbu, macro.height * design.dbu
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + round(width), component.y + round(height)


def centre(design, macros, name):
    x0, y0, x1, y1 = placed_box(design, macros, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


class Floorplan:
    def __init__(self, design, macros, halo):
        rams = {}
        for name, component in design.components.items():
            match = re.search(r"(?:^|[./])([a-z0-9_]+)[./]u_macro$", name)
            if match and macros[component.cell].block:
                rams[match.group(1)] = placed_box(design, macros, name)
        for role in ("buf0_ram1", "buf1_ram1", "buf2_ram1", "ref_ram", "fb_ram"):
            if role not in rams:
                raise InputError(f"DEF {design.path} has no SRAM {role}")
        margin = round(halo * design.dbu)
        self.west_edge = rams["buf0_ram1"][2] + margin
        self.east_edge = rams["ref_ram"][0] - margin
        self.row1_bottom = rams["buf1_ram1"][1]
        self.row2_bottom = rams["buf2_ram1"][1]
        self.dbu = design.dbu

    def region_of(self, x, y):
        if x >= self.east_edge:
            return "east"
        if x >= self.west_edge:
            return "centre"
        if y < self.row2_bottom:
            return "south"
        if y < self.row1_bottom:
            return "channel_b"
        return "channel_a"

    # Length of an orthogonal wire in each region, in um
    def split(self, x0, y0, x1, y1):
        if y0 == y1:
            cuts = [self.west_edge, self.east_edge]
            low, high = sorted((x0, x1))
            points = [low] + [cut for cut in cuts if low < cut < high] + [high]
            pieces = [(self.region_of((a + b) / 2, y0), b - a) for a, b in zip(points, points[1:])]
        else:
            cuts = [self.row2_bottom, self.row1_bottom]
            low, high = sorted((y0, y1))
            points = [low] + [cut for cut in cuts if low < cut < high] + [high]
            pieces = [(self.region_of(x0, (a + b) / 2), b - a) for a, b in zip(points, points[1:])]
        return [(region, length / self.dbu) for region, length in pieces if length > 0]


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Input and output pin of a cell that passes the clock on
def pass_pins(cell, macros):
    outputs = macros[cell].outputs
    if PASS_CELL.match(cell) and len(outputs) == 1:
        return "A", next(iter(outputs))
    if "gcp" in cell and "GCLK" in outputs:
        return "CLK", "GCLK"
    return None


# Region of a trunk branch, tap or pad cell
def branch_of(inst):
    for region in REGIONS:
        if inst.startswith((f"clock_trunk_{region}_", f"clock_pad_{region}_")):
            return region
    return None


class ClockNet:
    __slots__ = ("name", "clock", "driver", "role", "region", "gated", "depth", "parent")

    def __init__(self, name, clock, driver, role, region, gated, depth, parent):
        self.name = name
        self.clock = clock
        self.driver = driver
        self.role = role
        self.region = region
        self.gated = gated
        self.depth = depth
        self.parent = parent


def role_of(inst, cell):
    if inst.startswith("clock_trunk_"):
        return "trunk"
    if inst.startswith("clock_pad_"):
        return "pad"
    if "gcp" in cell:
        return "gate"
    return "tree"


class Build:
    def __init__(self, label, design, macros, floorplan):
        self.label = label
        self.design = design
        self.macros = macros
        self.floorplan = floorplan
        self.clock_nets = {}
        self.cells = {}
        self.sinks = {}
        self.spares = set()
        self.trace()

    def trace(self):
        design = self.design
        frontier = []
        for port in CLOCK_PORTS:
            roots = [net for net in design.nets.values() if ("PIN", port) in net.pins]
            if len(roots) != 1:
                raise InputError(f"DEF {design.path}: clock port {port} is on {len(roots)} nets")
            self.clock_nets[roots[0].name] = ClockNet(roots[0].name, port, None, "port", None, False, 0, None)
            frontier.append(roots[0].name)
        while frontier:
            upper = self.clock_nets[frontier.pop()]
            for inst, pin in design.nets[upper.name].pins:
                if inst == "PIN":
                    continue
                cell = design.components[inst].cell
                pins = pass_pins(cell, self.macros)
                if pins is None or pin != pins[0]:
                    continue
                output = design.pin_net.get((inst, pins[1]))
                if output is None or output in self.clock_nets:
                    continue
                role = role_of(inst, cell)
                region = branch_of(inst) or upper.region
                gated = upper.gated or role == "gate"
                self.clock_nets[output] = ClockNet(output, upper.clock, inst, role, region, gated,
                                                   upper.depth + 1, upper.name)
                self.cells[inst] = self.clock_nets[output]
                frontier.append(output)

        # Sinks on every clock net
        for net in self.clock_nets.values():
            sinks = []
            for inst, pin in design.nets[net.name].pins:
                if inst == "PIN" or inst == net.driver:
                    continue
                cell = design.components[inst].cell
                pins = pass_pins(cell, self.macros)
                if pins is not None and pin == pins[0]:
                    continue
                if self.macros[cell].block:
                    kind = "sram"
                elif REGISTER_CELL.match(cell):
                    kind = "spare register" if inst.startswith("spare_") else "register"
                else:
                    kind = "other"
                sinks.append((inst, kind))
                if kind == "spare register":
                    self.spares.add(inst)
            self.sinks[net.name] = sinks

        # Gates count as sinks of the net above them
        for inst, net in self.cells.items():
            if net.role == "gate":
                self.sinks[net.parent].append((inst, "gate"))

    # Clock buffers and inverters that drive clock pins, with their sinks
    def leaves(self, clock):
        found = {}
        for name, net in self.clock_nets.items():
            if net.clock != clock or net.role in ("port", "gate"):
                continue
            sinks = [sink for sink in self.sinks[name] if sink[1] != "other"]
            if sinks:
                found[net.driver] = (net, sinks)
        return found

    def wire(self, name):
        total = 0.0
        for _, x0, y0, x1, y1 in self.design.nets[name].segments:
            total += abs(x1 - x0) + abs(y1 - y0)
        return total / self.design.dbu

    def wire_by_region(self, name):
        lengths = collections.Counter()
        for _, x0, y0, x1, y1 in self.design.nets[name].segments:
            for region, length in self.floorplan.split(x0, y0, x1, y1):
                lengths[region] += length
        return lengths

    def location(self, inst):
        return centre(self.design, self.macros, inst)


# ------------------------------------------------------------------------------
# Power tables
# ------------------------------------------------------------------------------

def read_power(path):
    rows = {}
    with open_text(path, "power table") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"power table {path} has an unknown header: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise InputError(f"power table {path} line {number} has {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"power table {path} line {number} holds a value that is not a number")
    if not rows:
        raise InputError(f"power table {path} lists no instance")
    return rows


CLASSES = [
    "register", "spare register", "spare gate or tie", "sram", "clock trunk", "clock pad",
    "clock tree buffer or inverter", "clock gate", "hold buffer", "delay cell",
    "repair buffer or inverter", "other logic", "tie, fill and antenna",
]


def power_class(inst, cell, build):
    if inst.startswith("spare_"):
        return "spare register" if REGISTER_CELL.match(cell) else "spare gate or tie"
    if cell.startswith("RM_"):
        return "sram"
    if REGISTER_CELL.match(cell):
        return "register"
    if inst in build.cells:
        return {"trunk": "clock trunk", "pad": "clock pad", "tree": "clock tree buffer or inverter",
                "gate": "clock gate"}[build.cells[inst].role]
    if "gcp" in cell:
        return "clock gate"
    if inst.startswith("hold"):
        return "hold buffer"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cell"
    if PASS_CELL.match(cell):
        return "repair buffer or inverter"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "tie, fill and antenna"
    return "other logic"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(title, header, rows, lines):
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def cells(row):
        out = []
        for i, value in enumerate(row):
            numeric = re.fullmatch(r"[-+]?[\d.,]+%?", value) is not None
            out.append(value.rjust(widths[i]) if numeric and i > 0 else value.ljust(widths[i]))
        return "  ".join(out).rstrip()

    lines += [title, "", rule, cells(text[0]), rule]
    lines += [cells(row) for row in text[1:]]
    lines += [rule, ""]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def delta_mw(after, before):
    return f"{(after - before) * 1e3:+.3f}"


def um(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the clock trees of two routed DEFs.")
    parser.add_argument("before_def")
    parser.add_argument("after_def")
    parser.add_argument("--lef", action="append", required=True, help="cell or SRAM LEF, repeated")
    parser.add_argument("--power", nargs=2, metavar=("BEFORE_TSV", "AFTER_TSV"))
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--halo", type=float, default=10.0, help="SRAM halo of the region bounds, um")
    parser.add_argument("--reach", type=float, default=100.0, help="distance from a spare register, um")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        builds = []
        for label, path in zip(arguments.labels, [arguments.before_def, arguments.after_def]):
            design = read_def(path, macros)
            builds.append(Build(label, design, macros, Floorplan(design, macros, arguments.halo)))
        tables = None
        if arguments.power:
            tables = [read_power(path) for path in arguments.power]
            for build, rows, path in zip(builds, tables, arguments.power):
                missing = [inst for inst in rows if inst not in build.design.components]
                if missing:
                    raise InputError(f"{len(missing)} instances of {path} are not in {build.design.path}, "
                                     f"first {missing[0]}")
                unpriced = [inst for inst in build.cells if inst not in rows]
                if unpriced:
                    raise InputError(f"{len(unpriced)} clock cells of {build.design.path} are not in {path}, "
                                     f"first {unpriced[0]}")
    except InputError as error:
        fail(str(error))

    lines = []
    report(builds, tables, arguments, lines)
    print("\n".join(lines))


def report(builds, tables, arguments, lines):
    labels = [build.label for build in builds]

    # Inputs
    rows = []
    for index, build in enumerate(builds):
        design = build.design
        power = arguments.power[index] if arguments.power else "-"
        rows.append([build.label, design.path, len(design.components), len(design.nets), power])
    table("1 Inputs", ["build", "DEF", "components", "nets", "power table"], rows, lines)

    # Regions
    rows = []
    for name in ("west_edge", "east_edge", "row1_bottom", "row2_bottom"):
        rows.append([name] + [f"{getattr(build.floorplan, name) / build.design.dbu:.2f}" for build in builds])
    table("2 Region bounds (um)", ["bound"] + labels, rows, lines)

    # Clock summary
    rows = []
    for clock in CLOCK_PORTS:
        figures = [clock_summary(build, clock) for build in builds]
        for key in figures[0]:
            values = [figure[key] for figure in figures]
            if isinstance(values[0], float):
                change = f"{values[1] - values[0]:+.2f}"
                values = [f"{value:.2f}" for value in values]
            else:
                change = f"{values[1] - values[0]:+d}"
            rows.append([clock, key] + values + [change])
    table("3 Clock trees", ["clock", "figure"] + labels + ["change"], rows, lines)

    # Cells by type
    rows = []
    for clock in CLOCK_PORTS:
        counts = [collections.Counter() for _ in builds]
        leaf_counts = [collections.Counter() for _ in builds]
        power = [collections.defaultdict(float) for _ in builds]
        for index, build in enumerate(builds):
            leaves = build.leaves(clock)
            for inst, net in build.cells.items():
                if net.clock != clock or net.role == "gate":
                    continue
                cell = build.design.components[inst].cell
                counts[index][cell] += 1
                leaf_counts[index][cell] += inst in leaves
                if tables:
                    power[index][cell] += tables[index][inst][4]
        for cell in sorted(set(counts[0]) | set(counts[1]), key=cell_order):
            row = [clock, cell, counts[0][cell], counts[1][cell], f"{counts[1][cell] - counts[0][cell]:+d}",
                   leaf_counts[0][cell], leaf_counts[1][cell]]
            if tables:
                row += [mw(power[0][cell]), mw(power[1][cell]), delta_mw(power[1][cell], power[0][cell])]
            rows.append(row)
    header = ["clock", "cell"] + labels + ["change"] + [f"{label} leaves" for label in labels]
    if tables:
        header += [f"{label} mW" for label in labels] + ["change mW"]
    table("4 Clock buffers and inverters by cell (trunk and pads included)", header, rows, lines)

    # Leaves
    rows = []
    histograms = []
    for build in builds:
        histograms.append(collections.Counter(len(sinks) for _, sinks in build.leaves("core_clk").values()))
    for size in sorted(set(histograms[0]) | set(histograms[1])):
        rows.append([size, histograms[0][size], histograms[1][size], f"{histograms[1][size] - histograms[0][size]:+d}"])
    table("5 core_clk leaves by sinks (register, gate and SRAM clock pins)", ["sinks"] + labels + ["change"],
          rows, lines)

    region_report(builds, tables, lines)
    wire_report(builds, lines)
    spare_report(builds, arguments.reach, lines)
    if tables:
        power_report(builds, tables, lines)


def cell_order(cell):
    match = PASS_CELL.match(cell)
    return (match.group(1), int(match.group(2))) if match else (cell, 0)


def clock_summary(build, clock):
    nets = [net for net in build.clock_nets.values() if net.clock == clock]
    cells = [net for net in nets if net.role != "port"]
    leaves = build.leaves(clock)
    sinks = collections.Counter()
    for net in nets:
        for _, kind in build.sinks[net.name]:
            sinks[kind] += 1
    leaf_sinks = sum(len(found) for _, found in leaves.values())
    gate_nets = sum(1 for net in nets if net.role == "gate" and any(
        kind in ("register", "spare register") for _, kind in build.sinks[net.name]))
    figures = collections.OrderedDict()
    figures["clock nets"] = len(nets)
    for role in ROLES:
        figures[f"{role} cells"] = sum(1 for net in cells if net.role == role)
    figures["register sinks"] = sinks["register"]
    figures["spare register sinks"] = sinks["spare register"]
    figures["SRAM sinks"] = sinks["sram"]
    figures["gate sinks"] = sinks["gate"]
    figures["other loads"] = sinks["other"]
    figures["leaves"] = len(leaves)
    figures["leaf sinks"] = leaf_sinks
    figures["sinks per leaf"] = leaf_sinks / len(leaves) if leaves else 0.0
    figures["gates driving registers direct"] = gate_nets
    figures["deepest level"] = max(net.depth for net in nets)
    figures["wire um"] = sum(build.wire(net.name) for net in nets)
    return figures


def subtree_power(rows, nets):
    internal = switching = total = 0.0
    for net in nets:
        if net.role == "port":
            continue
        row = rows[net.driver]
        internal += row[1]
        switching += row[2]
        total += row[4]
    return internal, switching, total


def region_report(builds, tables, lines):
    labels = [build.label for build in builds]
    keys = ["trunk"] + REGIONS
    figures = []
    for index, build in enumerate(builds):
        per_region = {}
        for key in keys:
            if key == "trunk":
                nets = [net for net in build.clock_nets.values()
                        if net.clock == "core_clk" and net.region is None and net.role != "port"]
            else:
                nets = [net for net in build.clock_nets.values() if net.clock == "core_clk" and net.region == key]
            sinks = collections.Counter()
            for net in nets:
                for _, kind in build.sinks[net.name]:
                    sinks[kind] += 1
            leaves = [net for net in nets if net.role != "gate" and any(
                kind != "other" for _, kind in build.sinks[net.name])]
            entry = collections.OrderedDict()
            entry["tap"] = int(f"clock_tap_{key}" in build.clock_nets)
            entry["registers"] = sinks["register"]
            entry["spare registers"] = sinks["spare register"]
            entry["gates"] = sinks["gate"]
            entry["SRAMs"] = sinks["sram"]
            entry["trunk cells"] = sum(1 for net in nets if net.role == "trunk")
            entry["pads"] = sum(1 for net in nets if net.role == "pad")
            entry["tree cells, free"] = sum(1 for net in nets if net.role == "tree" and not net.gated)
            entry["tree cells, gated"] = sum(1 for net in nets if net.role == "tree" and net.gated)
            entry["leaves"] = len(leaves)
            entry["wire um"] = sum(build.wire(net.name) for net in nets)
            if tables:
                rows = tables[index]
                free = [net for net in nets if not net.gated or net.role == "gate"]
                gated = [net for net in nets if net.gated and net.role != "gate"]
                internal, switching, free_total = subtree_power(rows, free)
                entry["free cells internal mW"] = internal
                entry["free cells switching mW"] = switching
                internal, switching, gated_total = subtree_power(rows, gated)
                entry["gated cells internal mW"] = internal
                entry["gated cells switching mW"] = switching
                entry["all clock cells mW"] = free_total + gated_total
            per_region[key] = entry
        figures.append(per_region)

    rows = []
    names = list(figures[0]["trunk"].keys())
    for name in names:
        row = [name]
        for key in keys:
            values = [figures[0][key][name], figures[1][key][name]]
            if name.endswith("mW"):
                row.append(f"{values[0] * 1e3:.3f} {values[1] * 1e3:.3f}")
            elif name.endswith("um"):
                row.append(f"{um(values[0])} {um(values[1])}")
            else:
                row.append(f"{values[0]} {values[1]}")
        rows.append(row)
    table(f"6 core_clk by region, {labels[0]} then {labels[1]} (a region holds its trunk branch, tap and pads,"
          " the trunk column the root, spine and hub, and gates count as free cells)", ["figure"] + keys, rows, lines)

    if tables:
        rows = []
        for key in keys:
            values = [figures[i][key]["all clock cells mW"] for i in range(2)]
            rows.append([key, mw(values[0]), mw(values[1]), delta_mw(values[1], values[0])])
        totals = [sum(figures[i][key]["all clock cells mW"] for key in keys) for i in range(2)]
        rows.append(["all", mw(totals[0]), mw(totals[1]), delta_mw(totals[1], totals[0])])
        table("7 core_clk clock cell power by region (mW, clock gates included)", ["region"] + labels + ["change"],
              rows, lines)


def wire_report(builds, lines):
    labels = [build.label for build in builds]
    rows = []
    for clock in CLOCK_PORTS:
        totals = []
        for build in builds:
            lengths = collections.Counter()
            layers = collections.Counter()
            rule = 0.0
            for net in build.clock_nets.values():
                if net.clock != clock:
                    continue
                lengths.update(build.wire_by_region(net.name))
                for layer, x0, y0, x1, y1 in build.design.nets[net.name].segments:
                    layers[layer] += (abs(x1 - x0) + abs(y1 - y0)) / build.design.dbu
                if build.design.nets[net.name].rule:
                    rule += build.wire(net.name)
            totals.append((lengths, layers, rule))
        for region in REGIONS:
            values = [totals[i][0][region] for i in range(2)]
            rows.append([clock, f"region {region}", um(values[0]), um(values[1]), f"{values[1] - values[0]:+,.0f}"])
        layers = sorted(set(totals[0][1]) | set(totals[1][1]))
        for layer in layers:
            values = [totals[i][1][layer] for i in range(2)]
            rows.append([clock, f"layer {layer}", um(values[0]), um(values[1]), f"{values[1] - values[0]:+,.0f}"])
        values = [totals[i][2] for i in range(2)]
        rows.append([clock, "wide-rule trunk", um(values[0]), um(values[1]), f"{values[1] - values[0]:+,.0f}"])
        values = [sum(totals[i][0].values()) for i in range(2)]
        rows.append([clock, "all", um(values[0]), um(values[1]), f"{values[1] - values[0]:+,.0f}"])
    table("8 Routed clock wire (um)", ["clock", "part"] + labels + ["change"], rows, lines)


def spare_report(builds, reach, lines):
    before, after = builds
    labels = [build.label for build in builds]
    signatures = []
    for build in builds:
        leaves = build.leaves("core_clk")
        signatures.append({driver: frozenset(inst for inst, kind in sinks if kind != "spare register")
                           for driver, (_, sinks) in leaves.items()})
    kept = set(signatures[0].values())

    # Spare registers and their leaves
    rows = []
    spare_points = []
    dbu = after.design.dbu
    for inst in sorted(after.spares):
        x, y = after.location(inst)
        spare_points.append((x, y))
        place = [inst, f"{x / dbu:.0f}", f"{y / dbu:.0f}", after.floorplan.region_of(x, y)]
        net_name = after.design.pin_net.get((inst, "CLK"))
        net = after.clock_nets.get(net_name)
        if net is None:
            rows.append(place + ["-", "-", "-", "-"])
            continue
        driver = net.driver
        same = "yes" if signatures[1].get(driver) in kept else "no"
        cell = after.design.components[driver].cell if driver else "port"
        rows.append(place + [driver, cell, len(after.sinks[net_name]), same])
    table(f"9 Spare registers in {labels[1]} (um) and the leaf that clocks each (same: its other sinks form"
          f" a leaf of {labels[0]})", ["register", "x", "y", "region", "leaf", "cell", "sinks", "same"], rows, lines)

    # Clusters by region
    clusters = collections.defaultdict(list)
    for inst in after.design.components:
        match = re.match(r"(spare_(dense|sparse)_\d+)_", inst)
        if match:
            clusters[(match.group(1), match.group(2))].append(after.location(inst))
    counts = collections.Counter()
    for (name, kind), points in clusters.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        counts[(after.floorplan.region_of(x, y), kind)] += 1
    spare_regions = collections.Counter(after.floorplan.region_of(*after.location(inst)) for inst in after.spares)
    rows = [[region, counts[(region, "dense")], counts[(region, "sparse")], spare_regions[region]]
            for region in REGIONS]
    rows.append(["all", sum(counts[(region, "dense")] for region in REGIONS),
                 sum(counts[(region, "sparse")] for region in REGIONS), len(after.spares)])
    table(f"10 Spare clusters of {labels[1]} by region of their centre", ["region", "dense", "sparse",
          "clocked spare registers"], rows, lines)

    # Leaves kept, near spares and elsewhere
    rows = []
    near = collections.Counter()
    far = collections.Counter()
    limit = reach * dbu
    for driver, others in signatures[1].items():
        x, y = after.location(driver)
        close = any(abs(x - sx) + abs(y - sy) <= limit for sx, sy in spare_points)
        bucket = near if close else far
        bucket["leaves"] += 1
        bucket["kept"] += others in kept
    for name, bucket in (("within reach of a spare register", near), ("elsewhere", far)):
        share = 100.0 * bucket["kept"] / bucket["leaves"] if bucket["leaves"] else 0.0
        rows.append([name, bucket["leaves"], bucket["kept"], f"{share:.1f}%"])
    table(f"11 core_clk leaves of {labels[1]} whose sink set (spares left out) is a leaf of {labels[0]}"
          f" (reach {reach:.0f} um)", ["leaves", "count", "kept", "share"], rows, lines)

    # Registers that moved
    moved = 0
    shift = 0.0
    common = 0
    for inst, component in before.design.components.items():
        if not REGISTER_CELL.match(component.cell):
            continue
        other = after.design.components.get(inst)
        if other is None:
            continue
        common += 1
        if (other.x, other.y) != (component.x, component.y):
            moved += 1
            shift += (abs(other.x - component.x) + abs(other.y - component.y)) / after.design.dbu
    mean = shift / moved if moved else 0.0
    table("12 Registers placed differently", ["figure", "value"],
          [["registers in both", common], ["moved", moved], ["mean move of those, um", f"{mean:.1f}"]], lines)


def power_report(builds, tables, lines):
    labels = [build.label for build in builds]
    sums = [collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]) for _ in builds]
    for index, build in enumerate(builds):
        for inst, row in tables[index].items():
            entry = sums[index][power_class(inst, row[0], build)]
            entry[0] += 1
            entry[1] += row[1]
            entry[2] += row[2]
            entry[3] += row[4]
    rows = []
    for name in CLASSES:
        values = [sums[i][name] for i in range(2)]
        rows.append([name, values[0][0], values[1][0], mw(values[0][3]), mw(values[1][3]),
                     delta_mw(values[1][3], values[0][3]), delta_mw(values[1][1], values[0][1]),
                     delta_mw(values[1][2], values[0][2])])
    totals = [sum(entry[3] for entry in sums[i].values()) for i in range(2)]
    rows.append(["all", sum(entry[0] for entry in sums[0].values()), sum(entry[0] for entry in sums[1].values()),
                 mw(totals[0]), mw(totals[1]), delta_mw(totals[1], totals[0]), "", ""])
    table("13 Power by class (mW)", ["class"] + [f"{label} cells" for label in labels]
          + labels + ["change", "internal change", "switching change"], rows, lines)

    # Clock nets against clock pins
    rows = []
    for index, build in enumerate(builds):
        rows_in = tables[index]
        drivers = [net for net in build.clock_nets.values() if net.role != "port"]
        switching = sum(rows_in[net.driver][2] for net in drivers)
        internal = sum(rows_in[net.driver][1] for net in drivers)
        registers = [row for inst, row in rows_in.items()
                     if REGISTER_CELL.match(row[0]) and not inst.startswith("spare_")]
        spares = [row for inst, row in rows_in.items() if REGISTER_CELL.match(row[0]) and inst.startswith("spare_")]
        rows.append([build.label, mw(switching), mw(internal), mw(sum(row[1] for row in registers)),
                     mw(sum(row[1] for row in spares)),
                     f"{1e6 * sum(row[1] for row in spares) / len(spares):.2f}" if spares else "-"])
    table("14 Clock net switching (at the drivers) against internal power (mW)",
          ["build", "clock net switching", "clock cell internal", "register internal", "spare register internal",
           "uW per spare register"], rows, lines)

    # Common instances
    rows = []
    for name in CLASSES:
        shared = 0
        change = 0.0
        only = [0.0, 0.0]
        for index in range(2):
            other = tables[1 - index]
            for inst, row in tables[index].items():
                if power_class(inst, row[0], builds[index]) != name:
                    continue
                if inst in other and power_class(inst, other[inst][0], builds[1 - index]) == name:
                    if index == 1:
                        shared += 1
                        change += row[4] - other[inst][4]
                else:
                    only[index] += row[4]
        rows.append([name, shared, delta_mw(change, 0.0), mw(only[0]), mw(only[1])])
    table("15 Power change on instances of the same name and class, and power of those in one build (mW)",
          ["class", "shared", "change on shared", f"only {labels[0]}", f"only {labels[1]}"], rows, lines)


if __name__ == "__main__":
    main()
