#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spares.py    spare-cell clusters of a routed layout against the plan
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import spare_plan  # noqa: E402

OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}
CLUSTER_NAME = re.compile(r"^(spare_(dense|sparse)_\d+)_(\w+?)(?:_(\d+))?$")


def read_nets(text):
    """Pins of every net, from the NETS section"""
    pins = {}
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit("no NETS section")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:end], re.M | re.S):
        name, body = match.groups()
        body = body.split("+ ROUTED")[0].split("+ USE")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(instance.replace("\\", ""), pin)] = name.replace("\\", "")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dense", type=int, required=True)
    parser.add_argument("--sparse", type=int, required=True)
    parser.add_argument("--chains", required=True, help="scan chain list of the stitching stage")
    parser.add_argument("--used", help="spare cells that a change connected, one name a line")
    args = parser.parse_args()

    layout = spare_plan.Layout(args.def_file, args.lef)
    text = open(args.def_file).read()
    net_of = read_nets(text)
    pins_of = collections.defaultdict(dict)
    on_net = collections.defaultdict(list)
    for (instance, pin), net in net_of.items():
        pins_of[instance][pin] = net
        on_net[net].append((instance, pin))
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    faults = []
    chained = set()
    for line in open(args.chains):
        if line.strip() and not line.startswith(("#", "chain ")):
            chained.add(line.split()[0].replace("\\", ""))
    if not chained:
        faults.append(f"no scan chain in {args.chains}")

    # --------------------------------------------------------------------------
    # Clusters and their cells
    # --------------------------------------------------------------------------

    clusters = collections.defaultdict(list)
    for name, (master, x, y, _) in layout.instances.items():
        if not name.startswith("spare_"):
            continue
        match = CLUSTER_NAME.match(name)
        if not match:
            faults.append(f"{name}: name outside the plan's pattern")
            continue
        clusters[match.group(1)].append((name, match.group(3), master, x, y))

    sets = collections.Counter(cluster.split("_")[1] for cluster in clusters)
    for set_name, planned in (("dense", args.dense), ("sparse", args.sparse)):
        if sets[set_name] != planned:
            faults.append(f"{sets[set_name]} {set_name} clusters, the plan has {planned}")

    totals = collections.Counter()
    centres = {}
    for cluster, cells in sorted(clusters.items()):
        set_name = cluster.split("_")[1]
        wanted = collections.Counter()
        for kind, master, count in spare_plan.CLUSTER_CELLS[set_name]:
            wanted[(kind, master)] += count
        for kind, master in spare_plan.TIE_CELLS[set_name]:
            wanted[(kind, master)] += 1
        # Repair may size a free spare register, so drive strengths are not told apart
        found = collections.Counter((kind, re.sub(r"_\d+$", "", master)) for _, kind, master, _, _ in cells)
        wanted = collections.Counter({(kind, re.sub(r"_\d+$", "", master)): count
                                      for (kind, master), count in wanted.items()})
        if found != wanted:
            faults.append(f"{cluster}: cells {dict(found - wanted)} over and {dict(wanted - found)} short of the plan")
        for (kind, _), count in found.items():
            totals[(set_name, kind)] += count
        centres[cluster] = (numpy.mean([cell[3] for cell in cells]), numpy.mean([cell[4] for cell in cells]))

        # Tied inputs and open outputs
        low = net_of.get((f"{cluster}_tie_low", "L_LO"))
        high = net_of.get((f"{cluster}_tie_high", "L_HI"), "")
        if low is None or (set_name == "dense" and not high):
            faults.append(f"{cluster}: tie cells without nets")
            continue
        for name, kind, master, _, _ in cells:
            if kind.startswith("tie_") or name in used:
                continue
            pins = pins_of[name]
            for pin, net in sorted(pins.items()):
                if kind == "register":
                    expected = {"D": low, "RESET_B": high}.get(pin)
                    if expected and net != expected:
                        faults.append(f"{name}/{pin} on {net}, not tied")
                elif pin in OUTPUT_PINS:
                    loads = [key for key in on_net[net] if key != (name, pin)]
                    if loads:
                        faults.append(f"{name}/{pin} drives {len(loads)} pins")
                elif net != low:
                    faults.append(f"{name}/{pin} on {net}, not tied low")
            if kind == "register":
                for pin in ("CLK", "SCE", "SCD", "Q"):
                    if pin not in pins:
                        faults.append(f"{name}/{pin} unconnected")
                if pins.get("CLK") in (low, high):
                    faults.append(f"{name}/CLK tied")
                if name not in chained:
                    faults.append(f"{name} is in no scan chain")

    unused_used = used - {cell[0] for cells in clusters.values() for cell in cells}
    for name in sorted(unused_used):
        faults.append(f"{name}: listed as used but not a spare cell of the layout")

    # --------------------------------------------------------------------------
    # Distances
    # --------------------------------------------------------------------------

    dense_sites = [centre for cluster, centre in centres.items() if "_dense_" in cluster]
    dense_points = layout.dense_points()
    if len(dense_points) == 0:
        faults.append("no register of the loop, control or the gain tables found")
    dense_distance = spare_plan.distances(dense_points, dense_sites)
    sample_points = layout.sample_points()
    sample_distance = spare_plan.distances(sample_points, list(centres.values()))
    gate_points = numpy.array([(x, y) for name, (_, x, y, _) in layout.instances.items()
                               if spare_plan.GATE_PATTERN.match(name)])
    if len(gate_points) == 0:
        raise SystemExit("no table-entry gate found")
    gate_distance = spare_plan.distances(gate_points, dense_sites)
    core_points = layout.lattice(spare_plan.SAMPLE_PITCH, 0.0)
    core_distance = spare_plan.distances(core_points, list(centres.values()))
    worst_core = core_points[int(numpy.argmax(core_distance))]
    if dense_distance.max() > spare_plan.DENSE_DISTANCE:
        worst = dense_points[int(numpy.argmax(dense_distance))]
        faults.append(f"dense point ({worst[0]:.0f}, {worst[1]:.0f}) is {dense_distance.max():.0f} um from a dense cluster")
    if sample_distance.max() > spare_plan.SPARSE_DISTANCE:
        worst = sample_points[int(numpy.argmax(sample_distance))]
        faults.append(f"row point ({worst[0]:.0f}, {worst[1]:.0f}) is {sample_distance.max():.0f} um from a cluster")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    print(f"{'kind':12s} {'dense':>6s} {'sparse':>7s}")
    kinds = []
    for set_name in ("dense", "sparse"):
        kinds += [kind for kind, _, _ in spare_plan.CLUSTER_CELLS[set_name] if kind not in kinds]
    for kind in kinds + [kind for kind, _ in spare_plan.TIE_CELLS["dense"]]:
        print(f"{kind:12s} {totals[('dense', kind)]:6d} {totals[('sparse', kind)]:7d}")
    print(f"{'clusters':12s} {sets['dense']:6d} {sets['sparse']:7d}")
    print(f"used spare cells {len(used)}")
    print(f"dense points {len(dense_points)}, farthest {dense_distance.max():.0f} um from a dense cluster "
          f"(limit {spare_plan.DENSE_DISTANCE:.0f})")
    print(f"table-entry gates {len(gate_points)}, farthest {gate_distance.max():.0f} um from a dense cluster "
          f"(held to the row limit)")
    print(f"row and pin points {len(sample_points)}, farthest {sample_distance.max():.0f} um from a cluster "
          f"(limit {spare_plan.SPARSE_DISTANCE:.0f})")
    print(f"farthest core point ({worst_core[0]:.0f}, {worst_core[1]:.0f}), inside a macro or blockage, "
          f"{core_distance.max():.0f} um")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("spare check passed")


if __name__ == "__main__":
    main()
