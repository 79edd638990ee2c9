# ------------------------------------------------------------------------------
# current_density.py    wire, via and feed-point currents against the limits
# ------------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CUT_BETWEEN = {(STACK[i - 1], STACK[i + 1]): STACK[i] for i in range(1, len(STACK) - 1, 2)}
FEED_CUT = "TopVia2"
BUCKET = 20000
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp|dlygate)")

ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CannotRun(message)


# ------------------------------------------------------------------------------
# Technology limits
# ------------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer. On a cut
# layer LEF means mA per um2, but the kit's values are those of the process
# specification's table of maximum current densities, which gives mA per via,
# so they are taken per cut.
def read_limits(lef_path):
    require(lef_path.is_file(), f"missing technology LEF {lef_path}")
    limits, ac = {}, []
    layer = None
    for line in lef_path.read_text().splitlines():
        line = line.split("#")[0].strip()
        found = re.match(r"LAYER\s+(\S+)$", line)
        if found:
            layer = found.group(1)
            continue
        if layer is None:
            continue
        if re.match(rf"END\s+{re.escape(layer)}$", line):
            layer = None
            continue
        found = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if found:
            limits[layer] = float(found.group(1))
        if line.startswith("ACCURRENTDENSITY"):
            ac.append(layer)
    for name in STACK[:11]:
        require(name in limits, f"{lef_path}: no DCCURRENTDENSITY AVERAGE on {name}")
    return limits, ac


# ------------------------------------------------------------------------------
# Supply metal
# ------------------------------------------------------------------------------

class Shapes:
    def __init__(self, path):
        require(path.is_file(), f"missing shapes file {path}")
        self.rects = defaultdict(list)
        self.grid = defaultdict(list)
        self.vias = defaultdict(list)
        self.masters = defaultdict(list)
        cell_insts = []
        self.blocks = []
        self.insts = {}
        self.nets = {}
        self.units = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "units":
                    self.units = int(fields[1])
                elif kind in ("wire", "enclosure", "pin"):
                    self.add(fields[1], fields[2], *map(int, fields[3:7]), kind)
                elif kind == "via":
                    net, cut, x, y, cuts = fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])
                    require(cuts > 0, f"{path}:{number}: via {fields[6]} without cuts")
                    self.vias[(net, cut, x, y)].append((cuts, fields[6]))
                elif kind == "master":
                    self.masters[fields[1]].append((fields[2], fields[3], fields[4], *map(int, fields[5:9])))
                elif kind == "inst":
                    name, master, orient, x, y, block = fields[1], fields[2], fields[3], int(fields[4]), int(fields[5]), fields[6]
                    self.insts[name] = (master, orient, x, y)
                    if block == "1":
                        self.blocks.append(name)
                        for net, layer, x1, y1, x2, y2 in self.pin_rects(name):
                            self.add(net, layer, x1, y1, x2, y2, "macro " + name)
                    else:
                        cell_insts.append(name)
                elif kind == "net":
                    split = fields.index("|")
                    widths = dict(zip(fields[3:split:2], map(int, fields[4:split:2])))
                    cuts = dict(zip(fields[split + 1::2], map(int, fields[split + 2::2])))
                    self.nets[fields[1]] = (fields[2], widths, cuts)
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError) as error:
                raise CannotRun(f"{path}:{number}: cannot read '{line[:80]}' ({error})")
        require(self.units, f"{path}: no units line")
        # Cell pins go after the straps, rails and macro pins of each layer.
        for name in cell_insts:
            for net, layer, x1, y1, x2, y2 in self.pin_rects(name):
                self.add(net, layer, x1, y1, x2, y2, "cell")

    def add(self, net, layer, x1, y1, x2, y2, source):
        index = len(self.rects[(net, layer)])
        self.rects[(net, layer)].append((x1, y1, x2, y2, source))
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.grid[(net, layer, bx, by)].append(index)

    def pin_rects(self, name):
        master, orient, ox, oy = self.insts[name]
        turn = ORIENTS[orient]
        for mterm, net, layer, x1, y1, x2, y2 in self.masters.get(master, []):
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            yield net, layer, ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by)

    def containing(self, net, layer, x, y):
        rects = self.rects.get((net, layer), [])
        found = [rects[i] for i in self.grid.get((net, layer, x // BUCKET, y // BUCKET), [])
                 if rects[i][0] <= x <= rects[i][2] and rects[i][1] <= y <= rects[i][3]]
        return found


# Width across the current of a piece between two nodes of one layer. A rect
# that holds both nodes and runs along the piece gives its width, the widest
# of them since the solver merges overlapping metal. A piece that crosses from
# one shape into another takes the narrower of the two ends.
def across(rect, horizontal, vertical):
    x1, y1, x2, y2 = rect[:4]
    if horizontal:
        return y2 - y1
    if vertical:
        return x2 - x1
    return min(x2 - x1, y2 - y1)


def piece_width(shapes, net, layer, p0, p1):
    horizontal, vertical = p0[1] == p1[1], p0[0] == p1[0]
    ends0 = shapes.containing(net, layer, *p0)
    ends1 = shapes.containing(net, layer, *p1)
    if not ends0 or not ends1:
        return None, "none"
    both = [r for r in ends0 if r[0] <= p1[0] <= r[2] and r[1] <= p1[1] <= r[3]]
    if both:
        along = [r for r in both if (r[2] - r[0] >= r[3] - r[1]) == horizontal or not (horizontal or vertical)]
        if along:
            return max(across(r, horizontal, vertical) for r in along), "exact"
        return min(across(r, horizontal, vertical) for r in both), "exact"
    return min(max(across(r, horizontal, vertical) for r in ends0),
               max(across(r, horizontal, vertical) for r in ends1)), "joined"


# The solver joins a via's nodes at its centre, and merges nodes closer than
# its node pitch, so a via is found at either node exactly or, failing that,
# as the nearest via of the cut layer within 2 um.
def via_cuts(shapes, net, cut, p0, p1):
    for point in (p1, p0):
        found = shapes.vias.get((net, cut, *point))
        if found:
            return sum(cuts for cuts, _ in found), "exact"
    best = None
    reach = 2 * shapes.units
    nearby = shapes.near_vias(net, cut)
    for point in (p1, p0):
        for (x, y), cuts in nearby.get((point[0] // BUCKET, point[1] // BUCKET), []):
            distance = abs(x - point[0]) + abs(y - point[1])
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, cuts)
    if best is None:
        return None, "none"
    return best[1], "near"


def index_vias(shapes):
    table = defaultdict(lambda: defaultdict(list))
    for (net, cut, x, y), found in shapes.vias.items():
        cuts = sum(c for c, _ in found)
        for bx in range(x // BUCKET - 1, x // BUCKET + 2):
            for by in range(y // BUCKET - 1, y // BUCKET + 2):
                table[(net, cut)][(bx, by)].append(((x, y), cuts))
    shapes.near_vias = lambda net, cut: table.get((net, cut), {})


# ------------------------------------------------------------------------------
# Supply currents
# ------------------------------------------------------------------------------

def read_currents(path, units):
    require(path.is_file(), f"missing current file {path}")
    rows = []
    with path.open() as table:
        header = table.readline().strip()
        require(header.startswith("Node0 Layer,Node0 X location"), f"{path}: unexpected header '{header[:60]}'")
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            try:
                require(len(fields) == 7, "field count")
                layer0, layer1 = fields[0], fields[3]
                require(layer0 in STACK and layer1 in STACK, "layer")
                p0 = (round(float(fields[1]) * units), round(float(fields[2]) * units))
                p1 = (round(float(fields[4]) * units), round(float(fields[5]) * units))
                current = float(fields[6])
                require(math.isfinite(current), "current")
            except (CannotRun, ValueError) as error:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()[:80]}' ({error})")
            rows.append((layer0, p0, layer1, p1, current))
    require(rows, f"{path}: no segments")
    return rows


def grade(rows, shapes, net, limits, cache):
    graded = []
    counts = defaultdict(int)
    for layer0, p0, layer1, p1, current in rows:
        key = (net, layer0, p0, layer1, p1)
        if key not in cache:
            if layer0 == layer1:
                width, how = piece_width(shapes, net, layer0, p0, p1)
                cache[key] = (layer0, width, how)
            else:
                pair = (layer0, layer1) if STACK.index(layer0) < STACK.index(layer1) else (layer1, layer0)
                cut = CUT_BETWEEN.get(pair)
                require(cut is not None, f"{net}: via row between {layer0} and {layer1}, not neighbours")
                cuts, how = via_cuts(shapes, net, cut, p0, p1)
                cache[key] = (cut, cuts, how)
        layer, size, how = cache[key]
        counts[how] += 1
        if size is None:
            raise CannotRun(f"{net}: no {'metal' if layer0 == layer1 else 'via'} found for the segment "
                            f"{layer0} ({p0[0] / shapes.units:.4f}, {p0[1] / shapes.units:.4f}) to "
                            f"{layer1} ({p1[0] / shapes.units:.4f}, {p1[1] / shapes.units:.4f})")
        milliamps = current * 1e3
        if layer0 == layer1:
            limit = limits[layer] * size / shapes.units
            density = milliamps / (size / shapes.units)
        else:
            limit = limits[layer] * size
            density = milliamps / size
        graded.append((milliamps / limit, layer, milliamps, size, density, limit, p0, p1, layer0, layer1))
    return graded, counts


def layer_table(graded, units, title):
    worst = {}
    for item in graded:
        if item[1] not in worst or item[0] > worst[item[1]][0]:
            worst[item[1]] = item
    lines = [title, "",
             f"{'layer':<10} {'pieces':>7} {'current_mA':>11} {'width_um/cuts':>13} {'density':>10} "
             f"{'limit_mA':>9} {'margin_%':>9}  place (um)"]
    pieces = defaultdict(int)
    for item in graded:
        pieces[item[1]] += 1
    for layer in STACK:
        if layer not in worst:
            continue
        ratio, _, milliamps, size, density, limit, p0, p1, layer0, layer1 = worst[layer]
        if layer0 == layer1:
            size_text, unit = f"{size / units:.3f}", "mA/um"
            place = f"({p0[0] / units:.3f}, {p0[1] / units:.3f}) to ({p1[0] / units:.3f}, {p1[1] / units:.3f})"
        else:
            size_text, unit = f"{size} cuts", "mA/cut"
            place = f"({p1[0] / units:.3f}, {p1[1] / units:.3f})"
        lines.append(f"{layer:<10} {pieces[layer]:>7} {milliamps:>11.5f} {size_text:>13} {density:>10.5f} "
                     f"{limit:>9.4f} {100 * (1 - ratio):>9.2f}  {place}  ({unit})")
    return lines, worst


# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The current of a feed point is what leaves the strap nodes in its box, over
# the strap both ways and down its vias.
def feed_currents(rows, feeds, units):
    nodes = defaultdict(set)
    touching = defaultdict(list)
    for index, (layer0, p0, layer1, p1, current) in enumerate(rows):
        for layer, point in ((layer0, p0), (layer1, p1)):
            if layer == "TopMetal1":
                nodes[point[0]].add(point[1])
                touching[point].append(index)
    result = []
    for x, y, low, high in feeds:
        fed = {(x, node) for node in nodes.get(x, ()) if low <= node <= high}
        require(fed, f"no TopMetal1 node in the feed box at ({x / units:.3f}, {y / units:.3f})")
        total = 0.0
        for point in fed:
            for index in set(touching[point]):
                layer0, p0, layer1, p1, current = rows[index]
                inside0 = layer0 == "TopMetal1" and p0 in fed
                inside1 = layer1 == "TopMetal1" and p1 in fed
                if inside0 != inside1:
                    total += current
        result.append((total, x, y))
    return result


def read_feeds(path, units):
    require(path.is_file(), f"missing feed-point list {path}")
    feeds = defaultdict(list)
    with path.open() as table:
        for row in csv.DictReader(table):
            try:
                feeds[row["net"]].append(tuple(round(float(row[key]) * units)
                                               for key in ("x_um", "y_um", "y_low_um", "y_high_um")))
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: cannot read {row}")
    require(feeds.get("VDD") and feeds.get("VSS"), f"{path}: feed points of VDD and VSS needed")
    return feeds


# ------------------------------------------------------------------------------
# Signal nets
# ------------------------------------------------------------------------------

def read_activity(path):
    require(path.is_file(), f"missing activity file {path}")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = pattern.match(line)
        require(found, f"{path}:{number}: cannot read '{line[:80]}'")
        rates[found.group(1).replace("\\", "")] = float(found.group(2))
    require(rates, f"{path}: no activity")
    return rates


def read_spef(path):
    require(path.is_file(), f"missing SPEF {path}")
    names, nets = {}, {}
    section = None
    current = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                _, name, cap = line.split()
                current = [names.get(name, name).replace("\\", ""), float(cap), None, []]
                nets[current[0]] = current
                continue
            if section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if section == "net":
                if line.startswith("*CONN"):
                    section = "conn"
                continue
            if section == "conn":
                if line.startswith("*CAP") or line.startswith("*END"):
                    section = None
                    continue
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    pin = fields[1]
                    if fields[0] == "*I":
                        inst, term = pin.rsplit(":", 1)
                        pin = (names.get(inst, inst).replace("\\", ""), term)
                    else:
                        pin = (None, names.get(pin, pin).replace("\\", ""))
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    driver = (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I")
                    if driver:
                        current[2] = (pin, cell)
                    else:
                        current[3].append((pin, cell))
    require(nets, f"{path}: no nets")
    return nets


# Input pin capacitance by cell and pin, a bus's value standing for its bits
def read_pin_caps(paths):
    caps = defaultdict(dict)
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    for path in paths:
        require(path.is_file(), f"missing Liberty file {path}")
        stack = []
        with path.open() as liberty:
            for line in liberty:
                found = header.match(line)
                opened = line.count("{")
                if found:
                    stack.append((found.group(1), found.group(2).strip()))
                    opened -= 1
                stack += [("", "")] * opened
                value = re.match(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if value and stack and stack[-1][0] in ("pin", "bus"):
                    cell = next((name for kind, name in stack if kind == "cell"), None)
                    caps[cell].setdefault(stack[-1][1], float(value.group(1)))
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    require(caps, "no pin capacitance in the Liberty files")
    return caps


def read_port_loads(path):
    require(path.is_file(), f"missing port loads {path}")
    loads = {}
    for line in path.read_text().splitlines():
        found = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{?([^}\]]+)\}?\]", line)
        if found:
            loads[found.group(2).strip()] = float(found.group(1))
    return loads


# Wire capacitance of the SPEF and the capacitance of every load pin
def net_caps(nets, caps, loads):
    totals = {}
    for name, (_, wire, _, sinks) in nets.items():
        total = wire
        for (inst, term), cell in sinks:
            if inst is None:
                total += loads.get(term, 0.0)
                continue
            pins = caps.get(cell, {})
            value = pins.get(term, pins.get(re.sub(r"\[\d+\]$", "", term)))
            require(value is not None, f"no capacitance of {cell} pin {term} in the Liberty files")
            total += value
        totals[name] = total
    return totals


def clock_trees(nets, ports):
    by_driver = defaultdict(list)
    for name, (_, _, driver, _) in nets.items():
        if driver and driver[0][0] is not None:
            by_driver[driver[0][0]].append(name)
    trees = {}
    for port in ports:
        start = [name for name, net in nets.items() if net[2] and net[2][0] == (None, port)]
        require(start, f"clock port {port} drives no net in the SPEF")
        seen, queue = set(), list(start)
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            for (inst, term), cell in nets[name][3]:
                if inst is not None and cell and CLOCK_CELLS.match(cell):
                    queue.extend(by_driver.get(inst, []))
        trees[port] = seen
    return trees


def net_rate(net, rates):
    driver = net[2]
    require(driver is not None, f"net {net[0]} has no driver in the SPEF")
    (inst, term), _ = driver
    key = term if inst is None else f"{inst}.{term}"
    require(key in rates, f"no activity for {key}, the driver of {net[0]}")
    return rates[key]


def signal_bound(name, milliamps, shapes, limits):
    require(name in shapes.nets, f"net {name} has no routing in the database")
    _, widths, cuts = shapes.nets[name]
    worst = None
    for layer, width in widths.items():
        limit = limits[layer] * width / shapes.units
        item = (milliamps / limit, f"{layer} {width / shapes.units:.2f} um", limit)
        worst = item if worst is None or item[0] > worst[0] else worst
    for cut, count in cuts.items():
        limit = limits[cut] * count
        item = (milliamps / limit, f"{cut} {count} cut", limit)
        worst = item if worst is None or item[0] > worst[0] else worst
    require(worst is not None, f"net {name} has no wires")
    return worst


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--shapes", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--signoff-run", type=Path, required=True)
    parser.add_argument("--own", type=Path, required=True, help="folder of the own solves")
    parser.add_argument("--corners", nargs="+", required=True, help="NAME:VOLTS:POWER_TABLE:SPEF:LIB,LIB")
    parser.add_argument("--feeds", type=Path, required=True)
    parser.add_argument("--activity", type=Path, required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "conv_clk"])
    parser.add_argument("--nets", type=int, default=100)
    parser.add_argument("--derate", type=float, default=1.0, help="share of the LEF limits that is allowed")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    log = args.signoff_run / "ir" / "VDD.log"
    require(log.is_file(), f"missing {log}")
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text())
    require(found, f"{log}: no supply voltage")
    args.signoff_volts = float(found.group(1))

    limits, ac_layers = read_limits(args.lef)
    require(0 < args.derate <= 1, f"derate {args.derate} outside (0, 1]")
    limits = {layer: value * args.derate for layer, value in limits.items()}
    shapes = Shapes(args.shapes)
    index_vias(shapes)
    units = shapes.units
    report, failures = [], []
    args.out.mkdir(parents=True, exist_ok=True)

    # Corner powers
    corners = []
    for entry in args.corners:
        name, volts, table, spef, libs = entry.split(":")
        path = Path(table)
        require(path.is_file(), f"missing power table {path}")
        with path.open() as rows:
            reader = csv.DictReader(rows, delimiter="\t")
            try:
                total = sum(float(row["total_w"]) for row in reader)
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: cannot read the power column")
        corners.append((total, name, float(volts), Path(spef), [Path(lib) for lib in libs.split(",")]))
    high = max(corners)
    report += [f"level {args.level}", "",
               f"limits: the technology LEF's DC average limits times {args.derate:g}", "",
               "1. Power by corner, the workload's activity", "",
               f"{'corner':<18} {'supply_V':>8} {'power_mW':>9}"]
    report += [f"{name:<18} {volts:>8.2f} {total * 1e3:>9.3f}" for total, name, volts, _, _ in corners]
    report += ["", f"highest power: {high[1]} at {high[2]:.2f} V", "",
               "2. Supply grid, the worst piece of each layer", ""]

    # Supply grid, sign-off power and the highest corner
    cache = {}
    signoff_table = args.signoff_run / "power" / "instances.tsv"
    require(signoff_table.is_file(), f"missing {signoff_table}")
    with signoff_table.open() as rows:
        try:
            signoff_power = sum(float(row["total_w"]) for row in csv.DictReader(rows, delimiter="\t"))
        except (KeyError, TypeError, ValueError):
            raise CannotRun(f"{signoff_table}: cannot read the power column")
    sections = [("sign-off power", args.signoff_run / "ir", "{net}.current.csv", args.signoff_volts, signoff_power),
                (f"{high[1]} power", args.own, "{net}.high.csv", high[2], high[0])]
    feed_points = read_feeds(args.feeds, units)
    feed_rows = []
    sram_rows = {}
    for title, folder, pattern, volts, power in sections:
        for net in ("VDD", "VSS"):
            rows = read_currents(folder / pattern.format(net=net), units)
            graded, counts = grade(rows, shapes, net, limits, cache)
            lines, worst = layer_table(graded, units, f"{net} at the {title} ({volts:.2f} V), "
                                       f"{len(rows)} pieces: {counts['exact']} matched exactly, "
                                       f"{counts['joined']} across two shapes, {counts['near']} vias by nearest")
            report += lines + [""]
            for item in graded:
                if item[0] > 1:
                    failures.append(f"{net} {title}: {item[1]} {item[2]:.4f} mA over {item[5]:.4f} mA at "
                                    f"({item[6][0] / units:.3f}, {item[6][1] / units:.3f})")
            with (args.out / f"{net}.{'signoff' if folder != args.own else 'high'}.csv").open("w") as table:
                table.write("layer,current_mA,width_um_or_cuts,density,limit_mA,ratio,x0_um,y0_um,x1_um,y1_um\n")
                by_layer = defaultdict(list)
                for item in graded:
                    by_layer[item[1]].append(item)
                for item in sorted(i for layer in by_layer.values() for i in sorted(layer, reverse=True)[:500])[::-1]:
                    size = item[3] / units if item[8] == item[9] else item[3]
                    table.write(f"{item[1]},{item[2]:.6f},{size},{item[4]:.6f},{item[5]:.6f},{item[0]:.6f},"
                                f"{item[6][0] / units},{item[6][1] / units},{item[7][0] / units},{item[7][1] / units}\n")
            currents = feed_currents(rows, feed_points[net], units)
            feed_rows.append((net, title, volts, currents, power / volts))
            sram_rows[(net, title)] = [item for item in graded if item[1] in ("Metal4", "Via4", "Metal5", "TopVia1")]

    # Own solve at the sign-off power against sign-off
    signoff_keys, own_keys = {}, {}
    compare = ["3. Own solve at the sign-off power against sign-off", "",
               f"{'net':<4} {'pieces':>7} {'matched':>8} {'worst_diff_mA':>13} {'of_largest_%':>12} {'largest_mA':>10}"]
    for net in ("VDD", "VSS"):
        theirs = {(r[0], r[1], r[2], r[3]): r[4] for r in read_currents(args.signoff_run / "ir" / f"{net}.current.csv", units)}
        ours = {(r[0], r[1], r[2], r[3]): r[4] for r in read_currents(args.own / f"{net}.typ.csv", units)}
        common = set(theirs) & set(ours)
        require(common, f"{net}: the own solve shares no piece with sign-off")
        largest = max(theirs.values())
        worst = max(abs(theirs[k] - ours[k]) for k in common)
        compare.append(f"{net:<4} {len(theirs):>7} {len(common):>8} {worst * 1e3:>13.6f} "
                       f"{100 * worst / largest:>12.3f} {largest * 1e3:>10.5f}")
    report += compare + [""]

    # SRAM supply
    report += ["4. SRAM supply pins and the straps and vias on them", ""]
    report += [f"{'instance':<36} {'pin':<14} {'net':<4} {'power':<14} {'layer':<8} {'current_mA':>10} "
               f"{'limit_mA':>9} {'margin_%':>9}  place (um)"]
    for name in sorted(shapes.blocks):
        master, orient, ox, oy = shapes.insts[name]
        pins = defaultdict(list)
        for net, layer, x1, y1, x2, y2 in shapes.pin_rects(name):
            pins[net].append((layer, x1, y1, x2, y2))
        mterms = {}
        for mterm, net, layer, *_ in shapes.masters[master]:
            mterms.setdefault(net, set()).add(mterm)
        box = [min(r[i] for r in sum(pins.values(), [])) for i in (1, 2)] + \
              [max(r[i] for r in sum(pins.values(), [])) for i in (3, 4)]
        for (net, title), graded in sram_rows.items():
            worst = {}
            for item in graded:
                p0 = item[6]
                if not (box[0] <= p0[0] <= box[2] and box[1] <= p0[1] <= box[3]):
                    continue
                for layer, x1, y1, x2, y2 in pins.get(net, []):
                    if x1 <= p0[0] <= x2 and y1 <= p0[1] <= y2 and item[1] in (layer, "Via4", "Metal5", "TopVia1"):
                        if item[1] not in worst or item[0] > worst[item[1]][0]:
                            worst[item[1]] = item
                        break
            for layer in STACK:
                if layer in worst:
                    item = worst[layer]
                    report.append(f"{name:<36} {'/'.join(sorted(mterms.get(net, []))):<14} {net:<4} {title:<14} "
                                  f"{layer:<8} {item[2]:>10.5f} {item[5]:>9.4f} {100 * (1 - item[0]):>9.2f}  "
                                  f"({item[6][0] / units:.3f}, {item[6][1] / units:.3f})")
    report.append("")

    # Feed points
    report += ["5. Feed-point currents", "",
               f"{'net':<4} {'power':<16} {'points':>6} {'total_mA':>9} {'supply_mA':>9} {'largest_mA':>10} "
               f"{'mean_mA':>8} {FEED_CUT + '_cuts':>12}  largest at (um)"]
    for net, title, volts, currents, supply in feed_rows:
        total = sum(c for c, _, _ in currents)
        # Every feed must be found, so the feeds together carry the supply
        # current, pads and leakage of unpowered cells aside.
        if abs(total - supply) > 0.01 * supply:
            failures.append(f"{net} {title}: the feed points carry {total * 1e3:.4f} mA, "
                            f"the supply current is {supply * 1e3:.4f} mA")
        largest, x, y = max(currents)
        cuts = max(1, math.ceil(largest * 1e3 / limits[FEED_CUT]))
        report.append(f"{net:<4} {title:<16} {len(currents):>6} {total * 1e3:>9.4f} {supply * 1e3:>9.4f} {largest * 1e3:>10.5f} "
                      f"{total * 1e3 / len(currents):>8.5f} {cuts:>12}  ({x / units:.3f}, {y / units:.3f})")
    report.append("")

    # Signal nets
    rates = read_activity(args.activity)
    loads = read_port_loads(args.signoff_run / "power" / "ports.sdc")
    typ = next(corner for corner in corners if corner[1].startswith("typ"))
    typ_spef = read_spef(typ[3])
    high_spef = read_spef(high[3])
    typ_caps = net_caps(typ_spef, read_pin_caps(typ[4]), loads)
    high_caps = net_caps(high_spef, read_pin_caps(high[4]), loads)
    trees = clock_trees(typ_spef, args.clocks)
    clock_nets = set().union(*trees.values())
    ranked = []
    for name, net in typ_spef.items():
        if name in clock_nets or net[2] is None or name not in shapes.nets:
            continue
        ranked.append((typ_caps[name] * 1e-12 * args.signoff_volts * net_rate(net, rates) / 2, name))
    ranked.sort(reverse=True)
    chosen = [(port, name) for port in args.clocks for name in sorted(trees[port])]
    chosen += [("busiest", name) for _, name in ranked[:args.nets]]
    ac_text = "none" if not ac_layers else ", ".join(ac_layers)
    report += ["6. Signal nets, average current one way against the DC limit", "",
               f"ACCURRENTDENSITY in the technology LEF: {ac_text}", "",
               f"{'group':<9} {'net':<44} {'C_pF':>7} {'rise_MHz':>9} {'I_mA':>8} {'I_high_mA':>9} "
               f"{'narrowest':<16} {'limit_mA':>8} {'margin_%':>9}"]
    table_rows = []
    for group, name in chosen:
        net = typ_spef.get(name)
        require(net is not None, f"net {name} is not in the SPEF")
        require(name in high_caps, f"net {name} is not in the SPEF of {high[1]}")
        rise = net_rate(net, rates) / 2
        milliamps = typ_caps[name] * 1e-12 * args.signoff_volts * rise * 1e3
        high_milliamps = high_caps[name] * 1e-12 * high[2] * rise * 1e3
        ratio, narrowest, limit = signal_bound(name, max(milliamps, high_milliamps), shapes, limits)
        table_rows.append((group, name, typ_caps[name], rise, milliamps, high_milliamps, narrowest, limit, ratio))
        if ratio > 1:
            failures.append(f"net {name}: {max(milliamps, high_milliamps):.4f} mA over {limit:.4f} mA on {narrowest}")
    for group in list(args.clocks) + ["busiest"]:
        rows = sorted((row for row in table_rows if row[0] == group), key=lambda row: -row[8])
        for row in rows[:5]:
            report.append(f"{row[0]:<9} {row[1][:44]:<44} {row[2]:>7.4f} {row[3] / 1e6:>9.3f} {row[4]:>8.5f} "
                          f"{row[5]:>9.5f} {row[6]:<16} {row[7]:>8.4f} {100 * (1 - row[8]):>9.2f}")
    counts = defaultdict(int)
    for row in table_rows:
        counts[row[0]] += 1
    report += ["", "nets checked: " + ", ".join(f"{group} {count}" for group, count in counts.items()), ""]
    with (args.out / "signal_nets.csv").open("w") as table:
        table.write("group,net,c_pf,rise_per_s,i_ma,i_high_ma,narrowest,limit_ma,ratio\n")
        for row in table_rows:
            table.write(",".join(str(v) for v in row) + "\n")

    report += ["7. Verdict", ""]
    report += failures[:50] or ["no piece, via or net past its limit"]
    (args.out / "current.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        sys.exit(f"current check failed: {len(failures)} past the limit")
    print("current check passed")


# Feed points of a sign-off configuration, through its includes. Each takes
# the box that sign-off fed, from the source list of its grid run: sign-off
# stretches a point's square until it holds a node of its grid, and the own
# solve must feed the same nodes to give the same currents.
def write_feeds(argv):
    import tomllib
    parser = argparse.ArgumentParser(prog="current_density.py feeds")
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--signoff-run", type=Path, required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--against", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    points = []
    pending = [args.config]
    while pending:
        path = pending.pop()
        require(path.is_file(), f"missing sign-off configuration {path}")
        data = tomllib.loads(path.read_text())
        pending += [Path(name) for name in data.get("include", [])]
        for net, sources in data.get("power", {}).get("sources", {}).items():
            points += [(net, layer, float(x), float(y)) for layer, x, y in sources]
    require(points, f"{args.config}: no feed points in the configuration or its includes")
    if args.against:
        with args.against.open() as table:
            listed = {(r["net"], r["layer"], float(r["x_um"]), float(r["y_um"])) for r in csv.DictReader(table)}
        require(listed == set(points), f"the feed points of {args.config} differ from {args.against}")
    boxes = defaultdict(list)
    box_pattern = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
    for net in ("VDD", "VSS"):
        script = args.signoff_run / "ir" / f"{net}.tcl"
        require(script.is_file(), f"missing {script}")
        line = next((l for l in script.read_text().splitlines() if l.startswith("set ::so::sources ")), None)
        require(line, f"{script}: no source list")
        for layer, *box in box_pattern.findall(line):
            boxes[(net, layer)].append([int(v) / args.units for v in box])
        require(boxes[(net, "TopMetal1")], f"{script}: no TopMetal1 source boxes")
    with args.out.open("w") as table:
        table.write("net,layer,x_um,y_um,y_low_um,y_high_um\n")
        for net, layer, x, y in points:
            found = [b for b in boxes[(net, layer)] if b[0] <= x <= b[2] and abs(b[1] + b[3] - 2 * y) < 20]
            require(len(found) == 1, f"{len(found)} sign-off source boxes on the {net} feed point ({x}, {y})")
            table.write(f"{net},{layer},{x:.3f},{y:.3f},{found[0][1]:.3f},{found[0][3]:.3f}\n")
        require(sum(len(v) for v in boxes.values()) == len(points),
                "sign-off fed another number of points than the configuration lists")
    print(f"{len(points)} feed points from {args.config}")


# ------------------------------------------------------------------------------
# Faulty inputs
# ------------------------------------------------------------------------------

# The strap under the heaviest TopMetal1 piece is narrowed, centred on its
# nodes, to half the width at which that piece would meet its limit.
def narrow_strap(argv):
    parser = argparse.ArgumentParser(prog="current_density.py narrow")
    parser.add_argument("--shapes", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    with args.table.open() as table:
        rows = [r for r in csv.DictReader(table) if r["layer"] == "TopMetal1"]
    require(rows, f"{args.table}: no TopMetal1 piece")
    worst = max(rows, key=lambda r: float(r["current_mA"]))
    lines = args.shapes.read_text().splitlines()
    units = int(lines[0].split()[1])
    x, y0, y1 = (round(float(worst[key]) * units) for key in ("x0_um", "y0_um", "y1_um"))
    # The block pin on the strap is the same metal, so it is narrowed too.
    narrowed = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[0] not in ("wire", "pin") or fields[1] != "VDD" or fields[2] != "TopMetal1":
            continue
        x1, low, x2, high = map(int, fields[3:7])
        if x1 <= x <= x2 and low <= min(y0, y1) and max(y0, y1) <= high:
            half = max(1, round((x2 - x1) * float(worst["ratio"]) / 4))
            lines[number] = f"{fields[0]} VDD TopMetal1 {x - half} {low} {x + half} {high}"
            narrowed += 1
    if narrowed:
        args.out.write_text("\n".join(lines) + "\n")
        print(f"VDD strap at x {x / units:.3f} um narrowed to {2 * half / units:.3f} um ({narrowed} shapes)")
        return
    raise CannotRun("no VDD TopMetal1 strap under the heaviest piece")


# The heaviest TopMetal1 piece of a current file is given twice the current
# that its strap's width allows.
def raise_current(argv):
    parser = argparse.ArgumentParser(prog="current_density.py raise")
    parser.add_argument("--currents", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    limits, _ = read_limits(args.lef)
    lines = args.currents.read_text().splitlines()
    heaviest = max((n for n in range(1, len(lines)) if lines[n].startswith("TopMetal1,")
                    and lines[n].split(",")[3] == "TopMetal1"), key=lambda n: float(lines[n].split(",")[6]))
    fields = lines[heaviest].split(",")
    fields[6] = f"{2 * limits['TopMetal1'] * args.width * 1e-3:.3e}"
    lines[heaviest] = ",".join(fields)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"TopMetal1 piece at ({fields[1]}, {fields[2]}) raised to {fields[6]} A")


if __name__ == "__main__":
    try:
        if sys.argv[1:2] == ["feeds"]:
            write_feeds(sys.argv[2:])
        elif sys.argv[1:2] == ["narrow"]:
            narrow_strap(sys.argv[2:])
        elif sys.argv[1:2] == ["raise"]:
            raise_current(sys.argv[2:])
        else:
            main()
    except CannotRun as error:
        sys.exit(f"current check cannot run: {error}")
