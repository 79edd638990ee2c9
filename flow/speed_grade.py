#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# speed_grade.py    clock period of a copied design description
# ------------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--run-plusargs", action="append", default=[],
                        help="TEST=PLUSARGS, set in the bench run of that test")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"speed_grade: {len(clocks)} clocks named {args.clock} in {args.design}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    for entry in args.run_plusargs:
        test, extra = entry.split("=", 1)
        runs = [index for index, run in enumerate(design["bench"]["plusargs"])
                if f"+test={test}" in run.split()]
        if len(runs) != 1:
            sys.exit(f"speed_grade: {len(runs)} bench runs of test {test} in {args.design}")
        words = design["bench"]["plusargs"][runs[0]].split()
        for setting in extra.split():
            name = setting.split("=", 1)[0] + "="
            words = [word for word in words if not word.startswith(name)] + [setting]
        design["bench"]["plusargs"][runs[0]] = " ".join(words)

    # The constraint paths count from the copy's folder, which holds the
    # constraints as well.
    design["flow"]["sdc"] = [args.sdc]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
