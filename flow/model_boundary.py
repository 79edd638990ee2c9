#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_boundary.py    port-net correction of a timing model's arcs
# ------------------------------------------------------------------------------
"""Correct a timing model's port arcs against its routed block.

Two errors are measured at the operating point of the hand-off constraints,
each port and clock on its own, and taken out of the model's arcs:
- the chip's lumped view: the chip drives each pin into the port net's whole
  load as one capacitance, so its driving cell is slower, and the net's loads
  see another transition, than on the routed net. The routed block is timed
  as routed and as the chip sees it (without driving cells, with the delay
  and transition that they give at the model's pins); the difference is
  removed in both directions.
- the writer's tables: where the model, timed at the chip, still has more
  slack than the block as the chip sees it, the difference is added as
  margin. Where it has less, the model keeps that pessimism.
Each correction has a bound that its cause can explain; a larger one fails,
because it means a faulty model. The pin capacitance stays the port net's
whole load, so slews and the chip's load checks are unchanged.

The ports bounded without clock latency take that latency back, and with it
the latency's growth with the clock pin's transition, row by row of their
check tables, so their arcs hold at any driver of the clock.
"""

import argparse
import bisect
import re
import sys


def read_report(path, wires=None, drives=None):
    ports = {}
    clocks = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("input", "output"):
            values = dict(zip(fields[3::2], fields[4::2]))
            ports[(fields[1], fields[2])] = {key: None if value == "-" else float(value) for key, value in values.items()}
        elif fields[0] == "clock":
            clocks[fields[1]] = {key: float(value) for key, value in zip(fields[2::2], fields[3::2])}
        elif fields[0] == "wire" and wires is not None:
            wires[fields[1]] = max(wires.get(fields[1], 0.0), float(fields[3]))
        elif fields[0] == "drive" and drives is not None:
            if fields[3] != "-":
                drives[fields[1]] = max(drives.get(fields[1], 0.0), float(fields[3]))
        elif fields[0] not in ("drive", "wire", "period", "transition"):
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


def read_tables(path):
    """Templates {name: (variable_1, index_1)} and clock-tree paths {(clock, max|min): (index, values)}."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variable = re.search(r"variable_1 : (\w+);", match.group(2))
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if variable and index:
            templates[match.group(1)] = (variable.group(1), [float(value) for value in index.group(1).split(",")])
    trees = {}
    pin = kind = template = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin, kind, template = found.group(1), None, None
        found = re.search(r"timing_type : (max|min)_clock_tree_path", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*cell_rise\((\w+)\)", line)
        if found and kind:
            template = found.group(1)
        found = re.search(r'values\("([^"]*)"\)', line)
        if found and kind and template:
            trees[(pin, kind)] = (templates[template][1], [float(value) for value in found.group(1).split(",")])
            kind = template = None
    return templates, trees


def interpolate(table, slew):
    index, values = table
    position = min(max(bisect.bisect_right(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (slew - low) / (high - low) * (values[position] - values[position - 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--flat", required=True, help="the routed block's report")
    parser.add_argument("--chip-view", required=True, help="the report of the block as the chip sees it")
    parser.add_argument("--model", required=True, help="the report of the model as written")
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--view-limit", type=float, required=True,
                        help="largest lumped-view error beyond the drive and wire delays of the port nets")
    parser.add_argument("--writer-limit", type=float, required=True,
                        help="largest margin for the writer's tables beyond the port nets' own delay")
    parser.add_argument("--exceptions", nargs="*", default=[],
                        help="ports bounded by a path delay that ignores clock latency")
    parser.add_argument("--exception-limit", type=float, default=0.0, help="largest clock latency in their arcs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="corrections, one line each")
    args = parser.parse_args()

    flat_ports, flat_clocks = read_report(args.flat)
    wires = {}
    view_ports, view_clocks = read_report(args.chip_view, wires)
    drives = {}
    model_ports, model_clocks = read_report(args.model, drives=drives)
    derates = read_derates(args.ports_sdc)
    if set(flat_ports) != set(view_ports):
        sys.exit("the block's two reports time different ports")

    def bounded(name, value, limit):
        if abs(value) > limit:
            sys.exit(f"{name}: {value * 1000:+.1f} ps, beyond the {limit * 1000:.0f} ps that its cause can explain")
        return value

    # Offset of each input check table: the lumped view's error, plus margin
    # where the writer's table is optimistic
    offsets = {}
    for key, flat in flat_ports.items():
        view = view_ports[key]

        # The model's arcs count from the clock pin, so they take the clock
        # latency off a path that the block bounds without it. The whole
        # difference goes back into those arcs.
        if key[0] in args.exceptions:
            model = model_ports[key]
            for check in ("setup", "hold"):
                if flat[check] is not None and model[check] is not None:
                    offsets[key + (check,)] = bounded(f"{' '.join(key)} {check} clock latency",
                                                      model[check] - flat[check], args.exception_limit)
            continue
        model = model_ports.get(key)
        name = " ".join(key)
        for check in ("setup", "hold"):
            if flat[check] is None or view[check] is None:
                continue
            # The chip's lumped view changes the driving cell's delay and the
            # port net's transition, so its error may reach their delays.
            reach = args.view_limit + sum(drives.get(pin, 0.0) + wires.get(pin, 0.0) for pin in key)
            lumped = bounded(f"{name} {check} lumped view", view[check] - flat[check], reach)
            # The writer models the port nets of the pin and its clock in its
            # own way, so its error may reach their delay, and no further.
            writer = 0.0
            if model is not None and model[check] is not None:
                reach = args.writer_limit + wires.get(key[0], 0.0) + wires.get(key[1], 0.0)
                writer = model[check] - view[check]
                if writer > 0:
                    bounded(f"{name} {check} writer", writer, reach)
            offsets[key + (check,)] = lumped + max(0.0, writer)

        # One delay table bounds an output's late and early arrival: the
        # lumped view's offset, moved only as far as neither side gains slack
        if "late" in flat and flat["setup"] is not None and flat["hold"] is not None and model is not None:
            physics = [-(view[side] - flat[side]) / derates[side] for side in ("late", "early")]
            clock_reach = args.view_limit + drives.get(key[1], 0.0) + wires.get(key[1], 0.0)
            for side, value in zip(("late", "early"), physics):
                bounded(f"{name} {side} lumped view", value, clock_reach)
            low = (model["setup"] - flat["setup"]) / derates["late"]
            high = (flat["hold"] - model["hold"]) / derates["early"]
            reach = args.writer_limit + wires.get(key[1], 0.0)
            for side, value in (("setup", low), ("hold", high)):
                bounded(f"{name} {side} writer", value - sum(physics) / 2, reach + clock_reach)
            offsets[key + ("delay",)] = min(max(sum(physics) / 2, low), high) if low <= high else low

    # Clock-tree paths follow the block's latest and earliest sink
    for clock, flat in flat_clocks.items():
        view = view_clocks[clock]
        clock_reach = args.view_limit + drives.get(clock, 0.0) + wires.get(clock, 0.0)
        for side in ("late", "early"):
            bounded(f"{clock} {side} lumped view", view[f"sinks_{side}"] - flat[f"sinks_{side}"], clock_reach)
            offsets[(clock, clock, side)] = -(view[f"sinks_{side}"] - flat[f"sinks_{side}"]) / derates[side]

    # The writer takes the clock-tree latency off the exception ports' check
    # arcs at every clock transition of their tables, derated as the chip's
    # capture clock. Each row gets back the latency's change from the clock
    # pin's transition at the hand-off driver, so the constant above still
    # holds there and the rows follow the chip's own clock driver.
    templates, trees = read_tables(args.liberty)

    def latency_rows(pin, related, kind, template):
        side = "setup" if kind.startswith(("setup", "recovery")) else "hold" if kind.startswith(("hold", "removal")) \
            else None
        if pin not in args.exceptions or (pin, related, side) not in offsets:
            return None
        variable, index = templates.get(template, (None, None))
        if variable != "related_pin_transition":
            sys.exit(f"{pin} {related} {kind}: template {template} does not index the clock's transition")
        if related not in model_clocks or (related, "min") not in trees or (related, "max") not in trees:
            sys.exit(f"{pin} {related}: no clock slew or clock-tree path in the model")
        tree, derate = (trees[(related, "min")], derates["early"]) if side == "setup" \
            else (trees[(related, "max")], -derates["late"])
        reference = interpolate(tree, model_clocks[related]["slew"])
        return [derate * (interpolate(tree, slew) - reference) for slew in index]

    def offset(pin, related, kind):
        if kind in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"):
            return offsets.get((pin, related, "setup"))
        if kind in ("hold_rising", "hold_falling", "removal_rising", "removal_falling"):
            return offsets.get((pin, related, "hold"))
        if kind in ("rising_edge", "falling_edge"):
            return offsets.get((pin, related, "delay"))
        if kind == "max_clock_tree_path":
            return offsets[(pin, pin, "late")]
        if kind == "min_clock_tree_path":
            return offsets[(pin, pin, "early")]
        if kind in ("minimum_period", "min_pulse_width"):
            return 0.0
        sys.exit(f"{pin}: timing type {kind} is not handled")

    output = []
    table = []
    pin = related = kind = None
    change = None
    follow = None
    rows = 0
    for line in open(args.liberty):
        found = re.match(r'\s*(pin|bus)\("([^"]+)"\)', line)
        if found:
            pin = found.group(2) if found.group(1) == "pin" else None
        if re.match(r"\s*timing\(\)", line):
            related = kind = None
        found = re.search(r'related_pin : "([^"]+)"', line)
        if found:
            related = found.group(1)
        found = re.search(r"timing_type : (\w+)", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)
        if found and pin:
            if kind is None:
                sys.exit(f"{pin}: a table before its timing type")
            change = offset(pin, related, kind)
            template = re.match(r"\s*\w+\((\w+)\)", line).group(1)
            follow = latency_rows(pin, related, kind, template)
            if change is None:
                table.append(f"{pin} {related} {kind} {found.group(1)}: not timed on the routed block, unchanged")
                change = 0.0
            elif change != 0.0:
                table.append(f"{pin} {related or pin} {kind} {found.group(1)}: {change * 1000:+.2f} ps")
        if change is not None and '"' in line:
            numbers = re.search(r'"([^"]*)"', line)
            shift = change
            if follow is not None:
                if not follow:
                    sys.exit(f"{pin} {related} {kind}: more rows than the clock's transitions")
                shift += follow.pop(0)
            values = ",".join(f"{float(value) + shift:.5f}" for value in numbers.group(1).split(","))
            line = line[:numbers.start(1)] + values + line[numbers.end(1):]
            rows += 1
        if change is not None and ");" in line:
            if follow:
                sys.exit(f"{pin} {related} {kind}: fewer rows than the clock's transitions")
            change = follow = None
        output.append(line)

    open(args.out, "w").write("".join(output))
    open(args.table, "w").write("\n".join(table) + "\n")
    largest = max(offsets.items(), key=lambda item: abs(item[1]))
    print(f"{args.out}: {rows} table rows corrected, largest offset {largest[1] * 1000:+.1f} ps at {' '.join(largest[0])}")


if __name__ == "__main__":
    main()
