#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# worst_paths.py    worst path of each check class in a sign-off run
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Class, mode, report, check words of the path's endpoint line
CLASSES = [
    ("func setup", "func", "setup.rpt", "setup"),
    ("func recovery", "func", "setup.rpt", "recovery"),
    ("shift setup", "shift", "setup.rpt", "setup"),
    ("shift recovery", "shift", "setup.rpt", "recovery"),
    ("func max delay", "func", "setup.rpt", "max delay"),
    ("shift max delay", "shift", "setup.rpt", "max delay"),
    ("func hold", "func", "hold.rpt", "hold"),
    ("func removal", "func", "hold.rpt", "removal"),
    ("shift hold", "shift", "hold.rpt", "hold"),
    ("shift removal", "shift", "hold.rpt", "removal"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def paths(report):
    """(start, end, check, slack) of every path in a report"""
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        path_type = re.search(r"^Path Type: (max|min)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and path_type and group and slack):
            fail(f"a path in {report} could not be read: {block.splitlines()[0]}")
        named = re.search(r"\((recovery|removal) check against", block)
        if named:
            check = named.group(1)
        elif group.group(1).strip() == "path delay":
            check = "max delay" if path_type.group(1) == "max" else "min delay"
        else:
            check = "setup" if path_type.group(1) == "max" else "hold"
        found.append((start.group(1), end.group(1), check, float(slack.group(1))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    args = parser.parse_args()

    print(f"{'class':15s} {'slack':>8s}  {'corner':16s} start -> end")
    for label, mode, name, check in CLASSES:
        worst = None
        for corner in args.corners:
            report = os.path.join(args.run, "timing", mode, corner, name)
            if not os.path.exists(report):
                fail(f"no report {report}")
            for start, end, kind, slack in paths(report):
                if kind == check and (worst is None or slack < worst[0]):
                    worst = (slack, corner, start, end)
        if worst is None:
            print(f"{label:15s} {'none':>8s}  (no such path in the reports)")
            continue
        slack, corner, start, end = worst
        print(f"{label:15s} {slack:+8.3f}  {corner:16s} {start} -> {end}")


if __name__ == "__main__":
    main()
