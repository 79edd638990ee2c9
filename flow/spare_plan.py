#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_plan.py    spare-cell cluster sites by greedy cover
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

# Cluster contents by set. Sparse clusters hold no register, because the
# cell-area goal leaves room for one register a dense cluster only.
CLUSTER_CELLS = {
    "dense": [
        ("register", "sg13g2_sdfrbpq_1", 1),
        ("nand2", "sg13g2_nand2_1", 1),
        ("nor2", "sg13g2_nor2_1", 1),
        ("aoi21", "sg13g2_a21oi_1", 1),
        ("mux2", "sg13g2_mux2_1", 1),
        ("xor2", "sg13g2_xor2_1", 1),
        ("inverter", "sg13g2_inv_1", 2),
        ("buffer", "sg13g2_buf_8", 1),
        ("delay", "sg13g2_dlygate4sd3_1", 1),
    ],
    "sparse": [
        ("nand2", "sg13g2_nand2_1", 1),
        ("nor2", "sg13g2_nor2_1", 1),
        ("oai21", "sg13g2_o21ai_1", 1),
        ("inverter", "sg13g2_inv_1", 1),
        ("buffer", "sg13g2_buf_4", 1),
    ],
}
TIE_CELLS = {
    "dense": [("tie_low", "sg13g2_tielo"), ("tie_high", "sg13g2_tiehi")],
    "sparse": [("tie_low", "sg13g2_tielo")],
}

# Distances in um, Manhattan
DENSE_DISTANCE = 250.0
SPARSE_DISTANCE = 280.0
SAMPLE_PITCH = 20.0
SITE_PITCH = 20.0
MACRO_HALO = 10.0

# Sites are chosen 15 um inside each distance, because legalization moves
# a cluster's centre by up to about 10 um from its site
SITE_MARGIN = 15.0

# Registers of the loop, of control and of the gain tables. The table-entry
# gates are left out, because the tree stage moves them after this stage.
DENSE_PATTERN = re.compile(
    r"^(u_adapt_engine\.u_loop\.|u_control\.|u_predistorter\.u_gain_table\.g_entry)\S*\$_DFF")
GATE_PATTERN = re.compile(r"^u_predistorter\.u_gain_table\.g_entry\S*\.u_gate\d\.u_cell$")


# ------------------------------------------------------------------------------
# Layout reading
# ------------------------------------------------------------------------------

def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, def_file, lef_files):
        text = open(def_file).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        sizes = macro_sizes(lef_files)
        self.instances = {}
        self.macros = []
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if not place:
                continue
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            name = name.replace("\\", "")
            self.instances[name] = (master, x, y, place.group(3))
            if master in sizes:
                width, height = sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                # Pins face the channel: south edge for N, north edge for FS
                pin_y = y if place.group(3) in ("N", "FN") else y + height
                self.macros.append((name, x, y, x + width, y + height, pin_y))
        # Placement blockages hold no cluster, because legalization moves
        # cells out of them
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            self.blockages.append(tuple(int(value) / units for value in match.groups()))
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        xs = [int(row[0]) / units for row in rows]
        ys = [int(row[1]) / units for row in rows]
        right = [(int(row[0]) + int(row[2]) * int(row[3])) / units for row in rows]
        row_step = sorted(set(ys))
        self.row_height = row_step[1] - row_step[0]
        self.core = (min(xs), min(ys), max(right), max(ys) + self.row_height)

    def inside_macro(self, points, halo):
        inside = numpy.zeros(len(points), dtype=bool)
        for _, x0, y0, x1, y1, _ in self.macros:
            inside |= ((points[:, 0] >= x0 - halo) & (points[:, 0] <= x1 + halo)
                       & (points[:, 1] >= y0 - halo) & (points[:, 1] <= y1 + halo))
        return inside

    def inside_blockage(self, points, margin):
        inside = numpy.zeros(len(points), dtype=bool)
        for x0, y0, x1, y1 in self.blockages:
            inside |= ((points[:, 0] >= x0 - margin) & (points[:, 0] <= x1 + margin)
                       & (points[:, 1] >= y0 - margin) & (points[:, 1] <= y1 + margin))
        return inside

    def lattice(self, pitch, offset):
        x0, y0, x1, y1 = self.core
        xs = numpy.arange(x0 + offset, x1, pitch)
        ys = numpy.arange(y0 + offset, y1, pitch)
        return numpy.array([(x, y) for x in xs for y in ys])

    def sample_points(self):
        """Every point of the rows and every macro pin edge, on a lattice"""
        points = self.lattice(SAMPLE_PITCH, 0.0)
        points = points[~self.inside_macro(points, MACRO_HALO) & ~self.inside_blockage(points, 0.0)]
        edges = []
        for _, x0, _, x1, _, pin_y in self.macros:
            edges += [(x, pin_y) for x in numpy.arange(x0, x1 + 0.01, SAMPLE_PITCH)]
        return numpy.vstack([points, numpy.array(edges)])

    def dense_points(self):
        return numpy.array([(x, y) for name, (_, x, y, _) in sorted(self.instances.items())
                            if DENSE_PATTERN.match(name)])


def distances(points, sites):
    if len(sites) == 0:
        return numpy.full(len(points), numpy.inf)
    sites = numpy.asarray(sites)
    return (numpy.abs(points[:, None, 0] - sites[None, :, 0])
            + numpy.abs(points[:, None, 1] - sites[None, :, 1])).min(axis=1)


# ------------------------------------------------------------------------------
# Greedy cover
# ------------------------------------------------------------------------------

def cover(points, candidates, limit, chosen):
    """Adds sites until every point has a site within limit"""
    open_points = points[distances(points, chosen) > limit]
    reach = None
    added = []
    while len(open_points):
        reach = (numpy.abs(open_points[None, :, 0] - candidates[:, None, 0])
                 + numpy.abs(open_points[None, :, 1] - candidates[:, None, 1])) <= limit
        counts = reach.sum(axis=1)
        best = int(numpy.argmax(counts))
        if counts[best] == 0:
            raise SystemExit(f"{len(open_points)} points cannot be covered within {limit} um")
        added.append(tuple(candidates[best]))
        open_points = open_points[~reach[best]]

    # Drop sites that the others make redundant, latest first
    for site in list(reversed(added)):
        others = chosen + [other for other in added if other != site]
        if len(points) and distances(points, others).max() <= limit:
            added.remove(site)
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dense", type=int, required=True, help="planned dense clusters")
    parser.add_argument("--sparse", type=int, required=True, help="planned sparse clusters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef)
    candidates = layout.lattice(SITE_PITCH, SITE_PITCH / 2)
    candidates = candidates[~layout.inside_macro(candidates, MACRO_HALO + SITE_PITCH / 2)
                            & ~layout.inside_blockage(candidates, SITE_PITCH / 2)]

    dense_points = layout.dense_points()
    if len(dense_points) == 0:
        raise SystemExit("no register of the loop, control or the gain tables found")
    low = dense_points.min(axis=0) - DENSE_DISTANCE / 3
    high = dense_points.max(axis=0) + DENSE_DISTANCE / 3
    nearby = candidates[numpy.all((candidates >= low) & (candidates <= high), axis=1)]
    dense = cover(dense_points, nearby, DENSE_DISTANCE - SITE_MARGIN, [])
    sparse = cover(layout.sample_points(), candidates, SPARSE_DISTANCE - SITE_MARGIN, dense)

    print(f"dense points {len(dense_points)}, dense clusters {len(dense)}, sparse clusters {len(sparse)}")
    if (len(dense), len(sparse)) != (args.dense, args.sparse):
        print(f"the plan has {args.dense} dense and {args.sparse} sparse clusters")
        sys.exit(1)

    with open(args.out, "w") as plan:
        for set_name, sites in (("dense", dense), ("sparse", sparse)):
            for index, (x, y) in enumerate(sites):
                cluster = f"spare_{set_name}_{index:02d}"
                for kind, master, count in CLUSTER_CELLS[set_name]:
                    for number in range(count):
                        plan.write(f"{cluster} {cluster}_{kind}_{number} {master} {x:.2f} {y:.2f}\n")
                for kind, master in TIE_CELLS[set_name]:
                    plan.write(f"{cluster} {cluster}_{kind} {master} {x:.2f} {y:.2f}\n")


if __name__ == "__main__":
    main()
