#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_groups.py    power of a sign-off run by cell class and unit
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

UNITS = [
    ("u_frame_buffer.u_ifft.", "ifft_engine"),
    ("u_frame_buffer.", "frame_buffer"),
    ("u_adapt_engine.", "adapt_engine"),
    ("u_predistorter.", "predistorter"),
    ("u_srrc_filter.", "srrc_filter"),
    ("u_halfband_filter.", "halfband_filter"),
    ("u_control.", "control"),
    ("u_stream_in.", "stream_in"),
    ("u_pn_header.", "pn_header"),
    ("u_converter_port.", "converter_port"),
    ("u_core_reset.", "reset_sync"),
]

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["core_clk", "conv_clk"]
CLASSES = [
    "register", "sram", "clock buffer or inverter", "clock gate", "delay cell", "other logic",
    "fill and antenna", "spare register", "spare gate or tie",
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top level"


# ------------------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------------------

def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"power table {path} can't be read ({error.strerror})")
    if not lines:
        fail(f"power table {path} is empty")
    if lines[0].split("\t") != HEADER:
        fail(f"power table {path} has an unknown header: {lines[0]!r}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"power table line {number} has {len(fields)} fields: {line!r}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"power table line {number} has a value that is not a number: {line!r}")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"power table {path} lists no instance")
    return rows


# ------------------------------------------------------------------------------
# Clock nets from the routed DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"DEF {path} can't be read ({error.strerror})")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets_section:
        fail(f"DEF {path} has no COMPONENTS or NETS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[unescape(match.group(1))] = match.group(2)
    nets = {}
    pin_net = {}
    for statement in nets_section.group(1).split(";"):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*- (\S+)", head)
        if not match:
            continue
        net = unescape(match.group(1))
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[net] = connections
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    return components, nets, pin_net


# Output pins of the cells that pass a clock on
PASS_PINS = {"buf": ("A", "X"), "inv": ("A", "Y"), "gate": ("CLK", "GCLK")}


def pass_kind(cell):
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "buf"
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "inv"
    if "gcp" in cell:
        return "gate"
    return None


def trace_clocks(components, nets, pin_net):
    # Net name to (clock, gate instance or None)
    clock_nets = {}
    frontier = []
    for port in CLOCK_PORTS:
        for net, connections in nets.items():
            if ("PIN", port) in connections:
                clock_nets[net] = (port, None)
                frontier.append(net)
    if len(frontier) != len(CLOCK_PORTS):
        fail("the DEF does not connect every clock port")
    while frontier:
        net = frontier.pop()
        clock, gate = clock_nets[net]
        for inst, pin in nets[net]:
            kind = pass_kind(components.get(inst, ""))
            if kind is None or pin != PASS_PINS[kind][0]:
                continue
            output = pin_net.get((inst, PASS_PINS[kind][1]))
            if output is None or output in clock_nets:
                continue
            clock_nets[output] = (clock, inst if kind == "gate" else gate)
            frontier.append(output)
    return clock_nets


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

def classify(inst, cell, components, clock_nets, pin_net):
    if inst.startswith("spare_"):
        return "spare register" if re.match(r"sg13g2_s?df", cell) else "spare gate or tie"
    if cell.startswith("RM_"):
        return "sram"
    if re.match(r"sg13g2_s?df|sg13g2_dl[lh]", cell):
        return "register"
    if "gcp" in cell:
        return "clock gate"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cell"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill and antenna"
    kind = pass_kind(cell)
    if kind in ("buf", "inv") and pin_net.get((inst, PASS_PINS[kind][1])) in clock_nets:
        return "clock buffer or inverter"
    return "other logic"


def milliwatts(watts):
    return watts * 1e3


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(value).ljust(widths[i]) for i, value in enumerate(header)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[i]) for i, value in enumerate(row)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = read_table(f"{arguments.run}/power/instances.tsv")
    components, nets, pin_net = read_def(f"{arguments.run}/layout/final.def")
    clock_nets = trace_clocks(components, nets, pin_net)

    missing = [inst for inst in rows if inst not in components]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, first {missing[0]}")

    total = sum(values[3] for _, values in rows.values())
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    gates = collections.Counter()

    for inst, (cell, values) in rows.items():
        group = classify(inst, cell, components, clock_nets, pin_net)
        power = values[3]
        by_class[group][0] += 1
        by_class[group][1] += power
        unit = unit_of(inst)
        if group in ("register", "spare register"):
            clock_net = pin_net.get((inst, "CLK"))
            if clock_net not in clock_nets:
                fail(f"register {inst} has a clock pin on no traced clock net ({clock_net})")
            clock, gate = clock_nets[clock_net]
            kind = "spare register" if group == "spare register" else "register"
            group = f"{clock} {kind}, {'gated' if gate else 'free'}"
            if gate:
                gates[gate] += 1
        by_unit[unit][group][0] += 1
        by_unit[unit][group][1] += power

    # The run's own total, where its report is present, must agree
    report_total = None
    try:
        report = json.load(open(f"{arguments.run}/report.json"))
        report_total = report.get("figures", {}).get("power_mw")
    except (OSError, ValueError):
        pass
    if report_total is not None and abs(milliwatts(total) - report_total) > 0.005 * report_total:
        fail(f"table total {milliwatts(total):.3f} mW differs from the run's {report_total:.3f} mW")

    lines = [f"Power by group, from {arguments.run}/power/instances.tsv", ""]
    lines.append(f"total {milliwatts(total):.3f} mW over {len(rows)} instances")
    lines.append("")

    class_rows = []
    for group in CLASSES:
        count, power = by_class.get(group, [0, 0.0])
        class_rows.append([group, count, f"{milliwatts(power):.3f}", f"{100 * power / total:.1f}"])
    lines += table("By class", ["class", "cells", "mW", "%"], class_rows)

    unit_rows = []
    for unit in sorted(by_unit, key=lambda name: -sum(p for _, p in by_unit[name].values())):
        groups = by_unit[unit]
        unit_total = sum(power for _, power in groups.values())
        for group in sorted(groups, key=lambda name: -groups[name][1]):
            count, power = groups[group]
            mean = f"{1e6 * power / count:.2f}" if "register" in group else ""
            unit_rows.append([unit, group, count, f"{milliwatts(power):.3f}", mean])
        unit_rows.append([unit, "all", sum(c for c, _ in groups.values()), f"{milliwatts(unit_total):.3f}", ""])
    lines += table("By unit and class", ["unit", "group", "cells", "mW", "uW per register"], unit_rows)

    # Clock sinks per net that drives register or SRAM clock pins
    leaf_sizes = collections.Counter()
    for net in clock_nets:
        sinks = 0
        for inst, pin in nets[net]:
            cell = components.get(inst, "")
            if pin == "CLK" and (cell.startswith("RM_") or re.match(r"sg13g2_s?df|sg13g2_dl[lh]", cell)):
                sinks += 1
        if sinks:
            leaf_sizes[sinks] += 1
    size_rows = [[size, leaf_sizes[size]] for size in sorted(leaf_sizes)]
    lines += table("Clock nets by register and SRAM sinks", ["sinks", "nets"], size_rows)

    lines.append(f"clock gates with registers below them: {len(gates)}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
