#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_power.py    spare set power by cell type and pin
# ------------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

SUPPLY_V = 1.2


def fail(message):
    sys.exit(f"spare-power: {message}")


def pin_capacitances(liberty):
    capacitances = {}
    cell = pin = None
    depth = 0
    pin_depth = None
    for line in liberty.read_text().splitlines():
        cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        pin_match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if cell_match:
            cell = cell_match.group(1)
        elif pin_match and cell:
            pin = pin_match.group(1)
            pin_depth = depth
        elif pin and depth == pin_depth + 1:
            value = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
            if value:
                capacitances[(cell, pin)] = float(value.group(1)) * 1e-12
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
    if not capacitances:
        fail(f"no pin capacitance read from {liberty}")
    return capacitances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="typical cell library")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    activity_file = args.run / "activity" / "activity.tcl"
    for path in (table, activity_file, args.liberty):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing input {path}")

    # Own power of each spare instance
    cells = {}
    by_type = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total_w = 0.0
    with table.open() as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table}")
        for number, row in enumerate(rows, start=2):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{table}:{number}: unparsed figure")
            total_w += total
            if not fields[0].startswith(args.prefix):
                continue
            cells[fields[0]] = fields[1]
            entry = by_type[fields[1]]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    if not cells:
        fail(f"no instance named {args.prefix}* in {table}")

    # Load that each spare input pin puts on its driving net
    capacitances = pin_capacitances(args.liberty)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    by_pin = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with activity_file.open() as lines:
        for line in lines:
            if "::so::activity(" + args.prefix not in line:
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed activity line: {line.strip()}")
            instance, _, pin = match.group(1).replace("\\", "").rpartition(".")
            cell = cells.get(instance)
            if cell is None:
                fail(f"activity of {instance}, which the power table lacks")
            capacitance = capacitances.get((cell, pin))
            if capacitance is None:
                continue
            rate = float(match.group(2))
            entry = by_pin[(cell, pin)]
            entry[0] += 1
            entry[1] += rate
            entry[2] += 0.5 * capacitance * SUPPLY_V ** 2 * rate
    if not by_pin:
        fail(f"no activity of a spare input pin in {activity_file}")

    # Report
    out = []
    out.append(f"Spare set power from {table} and {activity_file}")
    out.append("")
    out.append(f"block total {total_w * 1e3:.3f} mW, spare instances {len(cells)}")
    out.append("")
    out.append("Own power by cell type (uW)")
    out.append(f"{'cell':<22} {'count':>6} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    sums = [0, 0.0, 0.0, 0.0]
    for cell in sorted(by_type):
        count, internal, switching, leakage = by_type[cell]
        out.append(f"{cell:<22} {count:>6} {internal * 1e6:>10.3f} {switching * 1e6:>10.3f} "
                   f"{leakage * 1e6:>10.4f} {(internal + switching + leakage) * 1e6:>10.3f}")
        sums = [a + b for a, b in zip(sums, by_type[cell])]
    out.append(f"{'all':<22} {sums[0]:>6} {sums[1] * 1e6:>10.3f} {sums[2] * 1e6:>10.3f} "
               f"{sums[3] * 1e6:>10.4f} {(sums[1] + sums[2] + sums[3]) * 1e6:>10.3f}")
    out.append("")
    out.append(f"Load of the spare input pins on their driving nets at {SUPPLY_V} V (uW)")
    out.append(f"{'cell':<22} {'pin':<8} {'pins':>6} {'mean MHz':>10} {'power':>10}")
    load = 0.0
    for cell, pin in sorted(by_pin):
        count, rate, watts = by_pin[(cell, pin)]
        out.append(f"{cell:<22} {pin:<8} {count:>6} {rate / count / 1e6:>10.3f} {watts * 1e6:>10.3f}")
        load += watts
    out.append(f"{'all':<22} {'':<8} {'':>6} {'':>10} {load * 1e6:>10.3f}")
    out.append("")
    out.append(f"spare set, own power and pin load: {(sums[1] + sums[2] + sums[3] + load) * 1e3:.3f} mW")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
