#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_compare.py    timing model against its routed block
# ------------------------------------------------------------------------------
"""Compare the port timing of a block's model with the block's flat timing.

Each run is a mode and corner whose flat and model reports were written by
model_timing.tcl under the same port constraints. A model port with more
slack than the flat block, or an arc that the flat block has and the model
lacks, is a fault; so is pessimism beyond the tolerance.
"""

import argparse
import bisect
import re
import sys


def read_report(path):
    ports = {}
    clocks = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("input", "output"):
            values = dict(zip(fields[3::2], fields[4::2]))
            ports[(fields[1], fields[2])] = (fields[0], {key: None if value == "-" else float(value)
                                                         for key, value in values.items()})
        elif fields[0] == "clock":
            values = dict(zip(fields[2::2], fields[3::2]))
            clocks[fields[1]] = {key: float(value) for key, value in values.items()}
        elif fields[0] == "period":
            clocks.setdefault("period", {})[fields[1]] = float(fields[2])
        elif fields[0] not in ("drive", "wire", "transition"):
            sys.exit(f"{path}: unparsed line: {line.strip()}")
    if not ports or not clocks:
        sys.exit(f"{path}: no ports or no clocks")
    return ports, clocks


def read_derates(path):
    derates = {}
    for line in open(path):
        match = re.match(r"set_timing_derate -(early|late) ([0-9.]+)\s*$", line.strip())
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        sys.exit(f"{path}: no global early and late derate")
    return derates


def clock_tree_tables(path):
    """{(clock, max|min): (index, values)} of the clock-tree path arcs."""
    templates = {}
    tables = {}
    pin = None
    kind = None
    template = None
    text = open(path).read()
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    lines = iter(text.splitlines())
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            kind = None
            continue
        found = re.search(r"timing_type : (max|min)_clock_tree_path", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r"\s*cell_rise\((\w+)\)", line)
        if found and kind:
            template = found.group(1)
            values = re.search(r'values\("([^"]*)"\)', next(lines))
            tables[(pin, kind)] = (templates[template], [float(value) for value in values.group(1).split(",")])
            kind = None
    return tables


def minimum_periods(path):
    """{clock: ns} of the minimum_period arcs."""
    periods = {}
    pin = None
    kind = None
    for line in open(path):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.search(r"timing_type : (\w+)", line)
        if found:
            kind = found.group(1)
        found = re.search(r'values\("([0-9.]+)"\)', line)
        if found and kind == "minimum_period":
            periods[pin] = max(periods.get(pin, 0.0), float(found.group(1)))
    return periods


def interpolate(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    position = min(bisect.bisect_right(index, slew), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (slew - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "FLAT", "MODEL", "LIBERTY"))
    parser.add_argument("--ports-sdc", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "SDC"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--period-tolerance", type=float, required=True,
                        help="largest excess of the model's minimum period over the block's")
    parser.add_argument("--corrections", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "TABLE"))
    parser.add_argument("--exceptions", nargs="*", default=["core_rst_n", "conv_rst_n"])
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    sdc_files = {(mode, corner): path for mode, corner, path in args.ports_sdc}
    correction_files = {(mode, corner): path for mode, corner, path in args.corrections}
    faults = []
    rows = []
    minimum = {}

    for mode, corner, flat_path, model_path, liberty in args.run:
        flat_ports, flat_clocks = read_report(flat_path)
        model_ports, model_clocks = read_report(model_path)
        derates = read_derates(sdc_files[(mode, corner)])
        if set(flat_ports) != set(model_ports):
            faults.append(f"{mode} {corner}: ports differ: {sorted(set(flat_ports) ^ set(model_ports))}")
        worst = {"optimism": (0.0, "-"), "pessimism": (0.0, "-")}
        compared = 0

        # Slack and arrival of every port on each clock
        for key in sorted(flat_ports):
            direction, flat = flat_ports[key]
            if key not in model_ports:
                continue
            port = " ".join(key)
            model = model_ports[key][1]
            checks = [("setup", 1), ("hold", 1)]
            if direction == "output":
                checks += [("late", -1), ("early", 1)]
            for key, sign in checks:
                if flat[key] is None and model[key] is None:
                    continue
                where = f"{mode} {corner} {port} {key}"
                if model[key] is None:
                    faults.append(f"{where}: the model has no arc (flat {flat[key]:.4f})")
                    continue
                if flat[key] is None:
                    faults.append(f"{where}: the model has an arc that the block lacks ({model[key]:.4f})")
                    continue
                compared += 1
                # Positive means the model is optimistic: more slack, an
                # earlier late arrival or a later early arrival.
                gain = sign * (model[key] - flat[key])
                if key == "late":
                    gain = flat[key] - model[key]
                if gain > 0.0005:
                    faults.append(f"{where}: model {model[key]:.4f} optimistic by {gain * 1000:.1f} ps (flat {flat[key]:.4f})")
                    if gain > worst["optimism"][0]:
                        worst["optimism"] = (gain, f"{port} {key}")
                elif -gain > args.tolerance:
                    faults.append(f"{where}: model {model[key]:.4f} pessimistic by {-gain * 1000:.1f} ps (flat {flat[key]:.4f})")
                if -gain > worst["pessimism"][0]:
                    worst["pessimism"] = (-gain, f"{port} {key}")

        # Minimum period of each clock, against the two decimals that the
        # block's report gives: never below the block's, and above it by the
        # clock reconvergence pessimism that the model keeps at most
        periods = minimum_periods(liberty)
        for clock, period in flat_clocks.pop("period", {}).items():
            if clock not in periods:
                faults.append(f"{mode} {corner} {clock}: no minimum period in the model")
            elif not -0.0051 <= periods[clock] - period <= args.period_tolerance + 0.0051:
                faults.append(f"{mode} {corner} {clock}: minimum period {periods[clock]:.3f} ns in the model, "
                              f"{period:.2f} ns on the block")
            else:
                minimum[clock] = max(minimum.get(clock, 0.0), periods[clock] - period)
        model_clocks.pop("period", None)

        # Clock-tree path, as the chip derates the model's delay arcs
        tables = clock_tree_tables(liberty)
        tree = {}
        for clock, flat in flat_clocks.items():
            model = model_clocks.get(clock)
            if model is None or (clock, "max") not in tables or (clock, "min") not in tables:
                faults.append(f"{mode} {corner} {clock}: no clock-tree path in the model")
                continue
            model_late = model["pin_late"] + derates["late"] * interpolate(tables[(clock, "max")], model["slew"])
            model_early = model["pin_early"] + derates["early"] * interpolate(tables[(clock, "min")], model["slew"])
            for key, model_value, flat_value in (("latest", model_late, flat["sinks_late"]),
                                                  ("earliest", model_early, flat["sinks_early"])):
                difference = model_value - flat_value
                tree[(clock, key)] = (flat_value, model_value)
                if abs(difference) > args.tolerance:
                    faults.append(f"{mode} {corner} {clock} {key} sink: model {model_value:.4f} against flat "
                                  f"{flat_value:.4f} ({difference * 1000:+.1f} ps)")
        # Largest correction of a port's arcs, and of a reset port's
        corrections = {"port": 0.0, "reset": 0.0}
        for line in open(correction_files[(mode, corner)]):
            match = re.match(r"(\S+) \S+ \S+ \S+: ([-+][0-9.]+) ps$", line.strip())
            if match:
                kind = "reset" if match.group(1) in args.exceptions else "port"
                corrections[kind] = max(corrections[kind], abs(float(match.group(2))))
            elif "not timed on the routed block" not in line and line.strip():
                faults.append(f"{correction_files[(mode, corner)]}: unparsed line: {line.strip()}")
        rows.append((mode, corner, compared, worst, tree, corrections))

    # Summary table
    with open(args.summary, "w") as summary:
        def show(text):
            print(text)
            summary.write(text + "\n")
        show(f"model against routed block: {args.level}, tolerance {args.tolerance * 1000:.0f} ps")
        show(f"{'mode':6} {'corner':6} {'checks':>6} {'optimism ps':>12} {'pessimism ps':>13}  {'worst pessimistic check':32} "
             f"{'port fix ps':>11} {'reset fix ps':>12}  clock-tree path flat/model ns "
             f"(core latest, core earliest, conv latest, conv earliest)")
        for mode, corner, compared, worst, tree, corrections in rows:
            figures = "  ".join(f"{tree[key][0]:.3f}/{tree[key][1]:.3f}" for key in
                                [("core_clk", "latest"), ("core_clk", "earliest"), ("conv_clk", "latest"),
                                 ("conv_clk", "earliest")] if key in tree)
            show(f"{mode:6} {corner:6} {compared:6d} {worst['optimism'][0] * 1000:12.1f} {worst['pessimism'][0] * 1000:13.1f}  "
                 f"{worst['pessimism'][1]:32} {corrections['port']:11.1f} {corrections['reset']:12.1f}  {figures}")
        for fault in faults[:60]:
            show(f"FAIL {fault}")
        if len(faults) > 60:
            show(f"FAIL ... {len(faults) - 60} more")
        for clock, excess in sorted(minimum.items()):
            show(f"minimum period of {clock}: model above the block's report by {excess * 1000:.1f} ps at most")
        show(f"model check {'FAIL' if faults else 'passed'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
