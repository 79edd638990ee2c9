#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_margins.py    models against the block away from hand-off drivers
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

from model_compare import clock_tree_tables, interpolate, read_derates, read_report

GROUPS = [
    ("streams", ["sym_*", "sts_*"]),
    ("converter", ["dac_*", "fb_*"]),
    ("scan", ["scan_*"]),
    ("resets", ["core_rst_n", "conv_rst_n"]),
]


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def group_of(port):
    for name, patterns in GROUPS:
        if any(matches(pattern, port) for pattern in patterns):
            return name
    return None


def read_accepted(entries):
    """[(port pattern, check, point, ns)] of optimism with a known cause."""
    accepted = []
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 4 or not re.fullmatch(r"[0-9.]+", fields[3]):
            sys.exit(f"unparsed accepted optimism {entry}, PORT:CHECK:POINT:PS expected")
        accepted.append((fields[0], fields[1], fields[2], float(fields[3]) / 1000))
    return accepted


def is_accepted(accepted, port, check, point, gain):
    return any(matches(pattern, port) and matches(kind, check) and matches(where, point) and gain <= bound
               for pattern, kind, where, bound in accepted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", nargs=7, action="append", required=True,
                        metavar=("MODE", "CORNER", "POINT", "FLAT", "MODEL", "LIBERTY", "SDC"))
    parser.add_argument("--limit", type=float, required=True, help="optimism that needs a known cause, ns")
    parser.add_argument("--accepted", nargs="*", default=[], help="PORT:CHECK:POINT:PS, optimism with a known cause")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    for run in args.run:
        for path in run[3:]:
            if not os.path.isfile(path):
                sys.exit(f"{' '.join(run[:3])}: no file {path}")
    accepted = read_accepted(args.accepted)
    faults = []
    notes = []
    rows = []
    groups = {name: {"optimism": (0.0, "-", "-"), "pessimism": (0.0, "-", "-")} for name, _ in GROUPS}
    compared_groups = set()
    trees = {}

    for mode, corner, point, flat_path, model_path, liberty, sdc in args.run:
        flat_ports, flat_clocks = read_report(flat_path)
        model_ports, model_clocks = read_report(model_path)
        derates = read_derates(sdc)
        run = f"{mode} {corner} {point}"
        if set(flat_ports) != set(model_ports):
            faults.append(f"{run}: ports differ: {sorted(set(flat_ports) ^ set(model_ports))}")
        compared = 0
        worst = (0.0, "-")

        # Slack and arrival of every port on each clock
        for key in sorted(set(flat_ports) & set(model_ports)):
            direction, flat = flat_ports[key]
            model = model_ports[key][1]
            group = group_of(key[0])
            if group is None:
                faults.append(f"{run} {key[0]}: in no port group")
                continue
            checks = [("setup", 1), ("hold", 1)]
            if direction == "output":
                checks += [("late", -1), ("early", 1)]
            for check, sign in checks:
                if flat.get(check) is None and model.get(check) is None:
                    continue
                where = f"{key[0]} {key[1]} {check}"
                if flat.get(check) is None or model.get(check) is None:
                    faults.append(f"{run} {where}: arc on one side only (flat {flat.get(check)}, "
                                  f"model {model.get(check)})")
                    continue
                compared += 1
                compared_groups.add(group)

                # Positive gain is optimism: more slack, an earlier late
                # arrival or a later early arrival in the model.
                gain = sign * (model[check] - flat[check])
                if gain > worst[0]:
                    worst = (gain, where)
                if gain > groups[group]["optimism"][0]:
                    groups[group]["optimism"] = (gain, where, run)
                if -gain > groups[group]["pessimism"][0]:
                    groups[group]["pessimism"] = (-gain, where, run)
                if gain > args.limit:
                    text = f"{run} {where}: optimistic by {gain * 1000:.1f} ps (flat {flat[check]:.4f}, " \
                           f"model {model[check]:.4f})"
                    if is_accepted(accepted, key[0], check, point, gain):
                        notes.append(text)
                    else:
                        faults.append(text)
        if compared == 0:
            faults.append(f"{run}: no check compared")

        # Clock-tree path, as the chip derates the model's delay arcs
        tables = clock_tree_tables(liberty)
        model_clocks.pop("period", None)
        flat_clocks.pop("period", None)
        for clock, flat in flat_clocks.items():
            model = model_clocks.get(clock)
            if model is None or (clock, "max") not in tables or (clock, "min") not in tables:
                faults.append(f"{run} {clock}: no clock-tree path in the model")
                continue
            late = model["pin_late"] + derates["late"] * interpolate(tables[(clock, "max")], model["slew"])
            early = model["pin_early"] + derates["early"] * interpolate(tables[(clock, "min")], model["slew"])
            for side, value, reference in (("latest", late, flat["sinks_late"]),
                                           ("earliest", early, flat["sinks_early"])):
                previous = trees.get((point, clock, side))
                difference = value - reference
                if previous is None or abs(difference) > abs(previous[0]):
                    trees[(point, clock, side)] = (difference, f"{mode} {corner}")
        rows.append((mode, corner, point, compared, worst))
    for name, _ in GROUPS:
        if name not in compared_groups:
            faults.append(f"{name}: no port compared")

    # Summary
    with open(args.summary, "w") as summary:
        def show(text=""):
            print(text)
            summary.write(text + "\n")

        show(f"models away from the hand-off drivers: {args.level}, optimism limit {args.limit * 1000:.0f} ps")
        show()
        show(f"{'mode':6} {'corner':6} {'point':13} {'checks':>6} {'optimism ps':>12}  worst optimistic check")
        for mode, corner, point, compared, worst in rows:
            show(f"{mode:6} {corner:6} {point:13} {compared:6d} {worst[0] * 1000:12.1f}  {worst[1]}")
        show()
        show(f"{'group':10} {'optimism ps':>12}  {'port, clock and check':34} {'mode, corner and point':26} "
             f"{'pessimism ps':>12}  {'port, clock and check':34} mode, corner and point")
        for name, _ in GROUPS:
            optimism, pessimism = groups[name]["optimism"], groups[name]["pessimism"]
            show(f"{name:10} {optimism[0] * 1000:12.1f}  {optimism[1]:34} {optimism[2]:26} "
                 f"{pessimism[0] * 1000:12.1f}  {pessimism[1]:34} {pessimism[2]}")
        show()
        show(f"{'point':13} {'clock':9} {'sink':9} {'model - flat ps':>15}  mode and corner")
        for (point, clock, side), (difference, where) in sorted(trees.items()):
            show(f"{point:13} {clock:9} {side:9} {difference * 1000:+15.1f}  {where}")
        show()
        for note in notes:
            show(f"accepted {note}")
        for fault in faults[:60]:
            show(f"FAIL {fault}")
        if len(faults) > 60:
            show(f"FAIL ... {len(faults) - 60} more")
        show(f"model margins {'FAIL' if faults else 'passed'} ({len(faults)} faults, {len(notes)} accepted)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
