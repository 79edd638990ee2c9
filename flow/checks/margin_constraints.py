#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# margin_constraints.py    port constraints at another drive and load
# ------------------------------------------------------------------------------

import argparse
import re
import sys

DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) (-pin \{?\w+\}? .*\[get_ports \{([^}]+)\}\])$")
LOAD = re.compile(r"^set_load -pin_load (-?[0-9.]+) (\[get_ports \{[^}]+\}\])$")
CLOCK = re.compile(r"^create_clock -name \w+ .*\[get_ports \{(\w+)\}\]$")
BUFFER = re.compile(r"^\s*cell\s*\(\s*\"?(sg13g2_buf_\d+)\"?\s*\)")
MAXIMUM = re.compile(r"^\s*max_capacitance\s*:\s*([0-9.]+)")


def buffers(path):
    """{cell: max_capacitance} of the kit's plain buffers."""
    found = {}
    cell = None
    for line in open(path):
        match = BUFFER.match(line)
        if match:
            cell = match.group(1)
            continue
        match = MAXIMUM.match(line)
        if match and cell:
            found[cell] = float(match.group(1))
            cell = None
    if not found:
        sys.exit(f"{path}: no buffers found")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--driver", required=True, help="driving cell of every input but the clocks")
    parser.add_argument("--clock-driver", required=True)
    parser.add_argument("--extreme", choices=("weakest", "strongest"), required=True)
    parser.add_argument("--load-scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Drivers against the kit
    kit = buffers(args.liberty)
    for cell in (args.driver, args.clock_driver):
        if cell not in kit:
            sys.exit(f"{args.liberty}: no buffer {cell}")
    pick = min if args.extreme == "weakest" else max
    extreme = pick(kit, key=kit.get)
    if args.driver != extreme:
        sys.exit(f"{args.driver} is not the {args.extreme} buffer of {args.liberty} ({extreme} is)")

    # Rewrite the drivers and loads
    lines = [line.rstrip("\n") for line in open(args.sdc)]
    clocks = {match.group(1) for match in map(CLOCK.match, lines) if match}
    if not clocks:
        sys.exit(f"{args.sdc}: no clocks")
    output = [f"# {args.sdc} with {args.driver} on the inputs, {args.clock_driver} on the clocks "
              f"and {args.load_scale:g} times the loads"]
    drivers = loads = 0
    for line in lines:
        if line.startswith("set_driving_cell"):
            match = DRIVER.match(line)
            if not match:
                sys.exit(f"{args.sdc}: unparsed driving cell: {line}")
            cell = args.clock_driver if match.group(3) in clocks else args.driver
            line = f"set_driving_cell -lib_cell {cell} {match.group(2)}"
            drivers += 1
        elif line.startswith("set_load"):
            match = LOAD.match(line)
            if not match:
                sys.exit(f"{args.sdc}: unparsed load: {line}")
            line = f"set_load -pin_load {float(match.group(1)) * args.load_scale:.4f} {match.group(2)}"
            loads += 1
        output.append(line)
    if drivers == 0 or loads == 0:
        sys.exit(f"{args.sdc}: {drivers} driving cells and {loads} loads, nothing to move")

    open(args.out, "w").write("\n".join(output) + "\n")
    print(f"{args.out}: {drivers} driving cells, {loads} loads")


if __name__ == "__main__":
    main()
